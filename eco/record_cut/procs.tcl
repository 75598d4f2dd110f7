# Procedures of the record-cut ECO's two sessions

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

proc net_center {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Nets of a port: past a buffer that it drives, so that the port's own net,
# and with it the LEF's antenna figures, stays as it was
proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    fail "no port $name"
  }
  set net [$term getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
    }
  }
  if {[llength $buffers] == 0} {
    fail "port $name drives no buffer whose output the ECO could take"
  }
  return [pin_net [find_inst [lindex [lsort $buffers] 0]] X]
}

# NEW OBJECTS
# Names as the database keeps them, brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set added {}
proc new_inst {name master} {
  set name [db_name $name]
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    fail "no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "instance $name already exists"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  lappend ::added $inst
  return $inst
}

proc new_net {name} {
  set name [db_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A net or cell that the flow keeps from repair (ties, trees) is opened for
# the one connection and closed again
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set held {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set scan_master [dict create {*}$scan_swap_map]

# LEGAL PLACES
# A new cell goes into the fill nearest its place: the fill under it comes
# out, and the gaps are filled again after routing
# Free runs of each row, {x_low x_high} in database units, and the fill
# cells in them; every free site of the routed block holds fill
proc read_free_sites {} {
  global fill_masters rows site_width row_height free fill_by_row
  set fill_masters $::fill_cells
  set rows [dict create]
  foreach row [$::block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] [list $row [$row getOrient]]
  }
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  # Free runs by row: {x_low x_high} in database units, from the fill cells
  set free [dict create]
  set fill_by_row [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
      set box [$inst getBBox]
      dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y fills} $fill_by_row {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill low high
      if {[llength $runs] > 0 && [lindex $runs end 1] == $low} {
        lset runs end 1 $high
      } else {
        lappend runs [list $low $high]
      }
    }
    dict set free $y $runs
    dict set fill_by_row $y [lsort -integer -index 0 $fills]
  }
}

set removed_fill 0
set moves {}
proc legalize {inst} {
  set width [[$inst getMaster] getWidth]
  lassign [dict get $::place [$inst getName]] x y
  set x [expr {$x - $width / 2}]
  set best ""
  set best_cost Inf
  dict for {row_y runs} $::free {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $best_cost} {
      continue
    }
    lassign [dict get $::rows $row_y] row
    set origin_x [lindex [$row getOrigin] 0]
    foreach run $runs {
      lassign $run low high
      if {$high - $low < $width} {
        continue
      }
      set at [expr {min(max($x, $low), $high - $width)}]
      set at [expr {$origin_x + (($at - $origin_x) / $::site_width) * $::site_width}]
      if {$at < $low} {
        incr at $::site_width
      }
      if {$at + $width > $high} {
        continue
      }
      set cost [expr {abs($at - $x) + $dy}]
      if {$cost < $best_cost} {
        set best [list $row_y $at]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    fail "no free sites for [$inst getName]"
  }
  lassign $best row_y at
  # fill under the cell comes out
  set kept {}
  foreach fill [dict get $::fill_by_row $row_y] {
    lassign $fill low high fill_inst
    if {$low < $at + $width && $high > $at} {
      $fill_inst setDoNotTouch 0
      odb::dbInst_destroy $fill_inst
      incr ::removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_by_row $row_y $kept
  set runs {}
  foreach run [dict get $::free $row_y] {
    lassign $run low high
    if {$low < $at + $width && $high > $at} {
      if {$low < $at} {
        lappend runs [list $low $at]
      }
      if {$high > $at + $width} {
        lappend runs [list [expr {$at + $width}] $high]
      }
    } else {
      lappend runs $run
    }
  }
  dict set ::free $row_y $runs
  $inst setOrient [lindex [dict get $::rows $row_y] 1]
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
  lappend ::moves [list [$inst getName] [expr {$best_cost / double($::units)}]]
}

# ROUTING
# Wires come off every net whose pins changed; the incremental global route
# gives those nets new guides and the detailed router routes them
proc touched_nets {before} {
  set after [net_pins]
  set touched {}
  dict for {name list} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $list} {
      lappend touched $name
    }
  }
  return $touched
}

proc route_touched {before} {
  set touched [touched_nets $before]
  foreach name $touched {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::signal_layer_min \
    -top_routing_layer $::signal_layer_max \
    -output_drc $::build_dir/reports/record_cut_drc.rpt \
    -verbose 1
  filler_placement $::fill_cells
  connect_supplies
  check_supplies
  return $touched
}
