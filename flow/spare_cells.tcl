source [file join [file dirname [info script]] common.tcl]

read_checkpoint 4_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc database_units {value} {
  return [expr {round($value * $::units)}]
}

foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    fail "[$inst getName] already carries the spare prefix"
  }
}

# KEEP-OUTS
# Macros and their placement blockages, in microns
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $spare_footprint footprint_width footprint_height

# A group's footprint, centred on its point, lies in the core and clear of
# every keep-out
proc footprint_clear {x y} {
  set left [expr {$x - $::footprint_width / 2.0}]
  set bottom [expr {$y - $::footprint_height / 2.0}]
  set right [expr {$x + $::footprint_width / 2.0}]
  set top [expr {$y + $::footprint_height / 2.0}]
  lassign $::core_box core_left core_bottom core_right core_top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
      return 0
    }
  }
  return 1
}

# GROUP CENTRES
# A regular grid over the core, half a pitch in from its corner
set groups {}
lassign $spare_pitch pitch_x pitch_y
lassign $core_box core_left core_bottom core_right core_top
set grid_count 0
set grid_skipped 0
for {set y [expr {$core_bottom + $pitch_y / 2.0}]} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$core_left + $pitch_x / 2.0}]} {$x < $core_right} {set x [expr {$x + $pitch_x}]} {
    if {[footprint_clear $x $y]} {
      lappend groups [list grid $x $y]
      incr grid_count
    } else {
      incr grid_skipped
    }
  }
}

# SPOTS
# A module's spot is the centre of its cells as global placement left them;
# a macro's is the middle of its channel edge, one footprint out from its
# keep-out
proc spot_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lassign $::core_box core_left core_bottom core_right core_top
      set reach [expr {$::halo_channel + $::footprint_height}]
      if {[microns [$box yMin]] <= $core_bottom} {
        return [list $x [expr {[microns [$box yMax]] + $reach}]]
      }
      return [list $x [expr {[microns [$box yMin]] - $reach}]]
    }
    lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] == 0} {
    fail "no instance matches the spare spot $pattern"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set spot_lines {}
foreach {spot pattern} $spare_spots {
  lassign [spot_centre $pattern] spot_x spot_y
  set placed 0
  for {set index 0} {$index < $spare_spot_groups} {incr index} {
    set offset [expr {($index - ($spare_spot_groups - 1) / 2.0) * $spare_spot_step}]
    set x [expr {$spot_x + $offset}]
    if {![footprint_clear $x $spot_y]} {
      fail [format "spare spot %s: the footprint at (%.1f, %.1f) meets a macro or keep-out" $spot $x $spot_y]
    }
    lappend groups [list $spot $x $spot_y]
    incr placed
  }
  lappend spot_lines [format "spot %-14s %-22s centre (%.1f, %.1f) groups %d" $spot $pattern $spot_x $spot_y $placed]
}

# GROUPS
# Cells of a group stand in rows from the footprint's lower left corner,
# one site apart, and detailed placement legalizes them with the logic
# around them. Gates and tie cells are dont_touch. The flops are left
# free, since a dont_touch flop stops the tree builder, and their clock
# pins on a tie make them no clock sink.
set site_units [database_units $site_width]
set row_units [database_units $row_height]
set footprint_units [database_units $footprint_width]

proc row_orient {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return [$row getOrient]
    }
  }
  return R0
}

proc new_tie {group kind master count} {
  set name [format "%s%02d_tie_%s_%d" $::spare_prefix $group $kind $count]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst getFirstOutput] connect $net
  return [list $inst $net]
}

set tie_masters [dict create]
dict for {master kind} $tie_cells {
  dict set tie_masters $kind $master
}

set record [open $build_dir/spare_cells.tsv w]
puts $record "group\tspot\tgroup_x\tgroup_y\tinstance\tkind\tmaster\tties"
set kind_count [dict create]
set kind_area [dict create]
set tie_loads_worst 0
set group_index 0
foreach group $groups {
  lassign $group spot group_x group_y
  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "spare master $master_name is not in the library"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name [format "%s%02d_%s_%d" $spare_prefix $group_index $kind $index]
      lappend cells [list [odb::dbInst_create $block $master $name] $kind]
    }
  }

  # Ties: the sequential cells' pins on low ties, every other input on high
  # ties, at most spare_tie_loads a net
  set pins {low {} high {}}
  foreach entry $cells {
    lassign $entry inst kind
    set level [expr {$kind in $spare_sequential_kinds ? "low" : "high"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend pins $level $iterm
      }
    }
  }
  set ties {}
  dict for {level iterms} $pins {
    set tie_count [expr {([llength $iterms] + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set index 0} {$index < $tie_count} {incr index} {
      lassign [new_tie $group_index $level [dict get $tie_masters $level] $index] tie net
      lappend ties [list $tie tie_$level]
      set share [lrange $iterms [expr {$index * [llength $iterms] / $tie_count}] \
        [expr {($index + 1) * [llength $iterms] / $tie_count - 1}]]
      foreach iterm $share {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      set tie_loads_worst [expr {max($tie_loads_worst, [llength $share])}]
    }
  }
  set cells [concat $cells $ties]

  # Rows of the footprint
  set x0 [expr {[$core xMin] + int(([database_units [expr {$group_x - $footprint_width / 2.0}]] - [$core xMin]) / $site_units) * $site_units}]
  set y0 [expr {[$core yMin] + int(([database_units [expr {$group_y - $footprint_height / 2.0}]] - [$core yMin]) / $row_units) * $row_units}]
  set x $x0
  set y $y0
  foreach entry $cells {
    lassign $entry inst kind
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $footprint_units} {
      set x $x0
      incr y $row_units
    }
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + $width + $site_units}]
    set master [$inst getMaster]
    dict incr kind_count $kind
    if {![dict exists $kind_area $kind]} {
      dict set kind_area $kind 0.0
    }
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set tie_text {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_text "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    if {[string match tie_* $kind]} {
      set tie_text [list "[[[$inst getFirstOutput] getMTerm] getName]=[[[$inst getFirstOutput] getNet] getName]"]
    }
    puts $record [format "g%02d\t%s\t%.1f\t%.1f\t%s\t%s\t%s\t%s" $group_index $spot $group_x $group_y \
      [$inst getName] $kind [$master getName] [join $tie_text " "]]
  }
  if {$y + $row_units > $y0 + [database_units $footprint_height]} {
    fail "spare group $group_index overfills its footprint of $spare_footprint um"
  }
  incr group_index
}
close $record
connect_supplies
check_supplies

# AREA
# Spares against the standard cells as global placement left them; the
# share at the final layout is in the hand-off list
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match $spare_prefix* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set spare_area [tcl::mathop::+ {*}[dict values $kind_area]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set share [expr {100.0 * $spare_area / $cell_area}]
set lines [list [format "groups %d (grid %d, %d grid points on macros or keep-outs skipped; spots %d)" \
  $group_index $grid_count $grid_skipped [expr {$group_index - $grid_count}]]]
lappend lines [format "pitch %s um, footprint %s um" $spare_pitch $spare_footprint]
lappend lines {*}$spot_lines
foreach {kind master count} $spare_mix {
  lappend lines [format "kind %-12s %-18s %4d cells %8.1f um2" $kind $master [dict get $kind_count $kind] [dict get $kind_area $kind]]
}
foreach kind {tie_low tie_high} {
  lappend lines [format "kind %-12s %-18s %4d cells %8.1f um2" $kind [dict get $tie_masters [string range $kind 4 end]] \
    [dict get $kind_count $kind] [dict get $kind_area $kind]]
}
lappend lines [format "spare cells %d, %.1f um2, %.2f %% of %.1f um2 of standard cells" \
  [tcl::mathop::+ {*}[dict values $kind_count]] $spare_area $share $cell_area]
lappend lines [format "utilization without spares %.4f, with spares %.4f" \
  [expr {($cell_area + $macro_area) / $core_area}] [expr {($cell_area + $macro_area + $spare_area) / $core_area}]]
lappend lines "largest tie net $tie_loads_worst loads, limit $tie_fanout"
lappend lines "inserted after global placement: its check of unclocked registers saw no spare"
write_report spare_cells.txt "[join $lines \n]\n"

lassign $spare_share_range share_low share_high
if {$share < $share_low || $share > $share_high} {
  fail [format "spares take %.2f %% of the standard-cell area, outside %s %%" $share $spare_share_range]
}
if {$tie_loads_worst > $tie_fanout} {
  fail "a spare tie net has $tie_loads_worst loads, over $tie_fanout"
}

write_checkpoint 4_spare_cells
