source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count
file mkdir $build_dir/reports

# LIBRARIES
source [file join [file dirname [info script]] corners.tcl]
set slow_libs [corner_libraries slow]

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# CHECKPOINTS
# With several corners each gets a scene of the first mode read
proc read_checkpoint {name {corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
  }
  set ::session_corners $corners
  read_db $::build_dir/$name.odb
}

proc write_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# CONSTRAINTS
# Every pattern of every object query in the SDC must match something; an
# empty match is collected and stops the stage.
proc pattern_index {arguments} {
  set found -1
  set skip 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$skip} {
      set skip 0
    } elseif {$argument in {-filter -of_objects -hsc}} {
      set skip 1
    } elseif {![string match -* $argument]} {
      set found $index
    }
  }
  return $found
}

proc read_constraints {{file ""} {mode ""}} {
  if {$file eq ""} {
    set file $::sdc_file
  }
  set ::flow_unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::flow_plain_COMMAND {*}$args]
      if {[lsearch -exact $args -quiet] < 0 && [lsearch -exact $args -of_objects] < 0} {
        set index [pattern_index $args]
        set options [lreplace $args $index $index]
        foreach pattern [expr {$index < 0 ? {} : [lindex $args $index]}] {
          if {[llength [::flow_plain_COMMAND -quiet {*}$options $pattern]] == 0} {
            lappend ::flow_unmatched "COMMAND $pattern"
          }
        }
      }
      return $result
    }]
  }
  # Repair stages read every minimum input delay lower by the port margin
  set margin 0.0
  if {[info exists ::port_margin_applied] && $::port_margin_applied} {
    set margin [dict get $::port_hold_margin [expr {$mode eq "" ? "func" : $mode}]]
  }
  if {$margin > 0.0} {
    rename ::set_input_delay ::flow_plain_set_input_delay
    interp alias {} ::set_input_delay {} ::input_delay_with_margin $margin
  }
  if {$mode eq ""} {
    read_sdc $file
  } else {
    read_sdc -mode $mode $file
  }
  if {$margin > 0.0} {
    interp alias {} ::set_input_delay {}
    rename ::flow_plain_set_input_delay ::set_input_delay
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
  if {[llength $::flow_unmatched] > 0} {
    foreach query $::flow_unmatched {
      puts "FLOW-ERROR constraint matches nothing: $query"
    }
    exit 1
  }
  set_timing_derate -early [expr {1.0 - $::ocv_derate}]
  set_timing_derate -late [expr {1.0 + $::ocv_derate}]
  source $::rc_script
  foreach {layer ohms} $::cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  gate_clock_early
}

# The delay is the first argument that is neither an option nor its value
proc input_delay_with_margin {margin args} {
  set minimum 0
  set delay -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set argument [lindex $args $index]
    if {[string is double -strict $argument]} {
      if {$delay < 0} {
        set delay $index
      }
    } elseif {$argument in {-clock -reference_pin}} {
      incr index
    } elseif {$argument eq "-min"} {
      set minimum 1
    }
  }
  if {$minimum && $delay >= 0} {
    set args [lreplace $args $delay $delay [expr {[lindex $args $delay] - $margin}]]
  }
  ::flow_plain_set_input_delay {*}$args
}

# Until the tree stands the clocks are ideal, and a clock gate's clock pin would
# arrive with its registers. The gate really sits a subtree above them, so its
# enable is timed against a clock that comes early by that subtree's delay.
proc gate_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $::clock_gate_cell"] {
    lappend pins [$cell find_pin CLK]
  }
  return $pins
}

proc gate_clock_early {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    return
  }
  set pins [gate_clock_pins]
  if {[llength $pins] > 0} {
    set_clock_latency -$::gate_early_arrival $pins
  }
}

# Both modes, each with a scene for every corner of the session: the
# functional one takes the corners' own scenes, the shift mode new ones
# named shift_CORNER. The stage's steps then see every mode and corner.
proc read_mode_constraints {} {
  read_constraints $::sdc_file func
  # The scenes come first, so that the port budgets find the tree's arrivals
  set_mode shift
  foreach corner $::session_corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  read_constraints $::shift_sdc_file shift
  set_mode func
  set_dont_use $::dont_use_cells
}

# Hold margin of the repairs between the two related clocks, both ways
proc add_domain_hold_margin {} {
  set_mode func
  lassign $::domain_hold_clocks first second
  set_clock_uncertainty -hold -from [get_clocks $first] -to [get_clocks $second] $::domain_hold_uncertainty
  set_clock_uncertainty -hold -from [get_clocks $second] -to [get_clocks $first] $::domain_hold_uncertainty
}

proc scene_mode {scene} {
  return [expr {[string match shift_* $scene] ? "shift" : "func"}]
}

proc scene_corner {scene} {
  return [string map {shift_ ""} $scene]
}

# REPORTS
proc write_report {name text} {
  set handle [open $::build_dir/reports/$name w]
  puts -nonewline $handle $text
  close $handle
  puts -nonewline $text
}

proc fail {message} {
  puts "FLOW-ERROR $message"
  exit 1
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::power_net -pin_pattern {^VDD!$} -power
  add_global_connection -net $::power_net -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $::ground_net -pin_pattern {^VSS!$} -ground
  global_connect
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    fail "unconnected supply pins: [lrange $open 0 9] ([llength $open] in all)"
  }
}

# MACROS
# Fixed, inside the core, on the manufacturing grid, in an allowed
# orientation and clear of one another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni [list $::north_orientation $::south_orientation]} {
      fail "macro $name is in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach {other left bottom right top} $boxes {
      if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
