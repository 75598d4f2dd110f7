source [file join [file dirname [info script]] common.tcl]

# The placed layout, or a database of the same placement named by the caller
read_checkpoint [expr {[info exists ::env(FLOW_LOOKUP_CHECKPOINT)] ? $::env(FLOW_LOOKUP_CHECKPOINT) : "6_detail_place"}]
read_constraints
estimate_parasitics -placement

# LOOKUP PATHS
# The sector LBA crosses the block from its pin register into the second
# stage and its copies, each of which feeds a group of entries, and the lookup
# of each group ends in its own hit register; the hit is their OR in the next
# cycle. Both parts, every path into the stage, the copies, the copies' clock
# gate and the group hits, at the slow corner with the constraints' derate and
# uncertainty, before the tree, and the lookup's slack is the worst of them.
proc lookup_cells {what pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    fail "no $what of the hazard lookup found ($pattern)"
  }
  return $cells
}
proc data_pins {cells} {
  return [get_pins -of_objects $cells -filter "name == D"]
}
proc worst_path {what args} {
  set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed path for $what"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [list $worst [llength $paths]]
}
set load_registers [lookup_cells "LBA pin register" {u_wr_ingress.lba_pin*}]
set stage_registers [concat [lookup_cells "second LBA stage" {u_wr_ingress.lookup_lba*}] \
  [lookup_cells "copy of the second stage" {u_hazard.g_copy*.lba_copy*}]]
set copy_gate [lookup_cells "clock gate of the copies" {u_hazard.u_copy_gate.u_gate}]
set hit_registers [lookup_cells "group hit register" {u_hazard.group_hit*}]

set parts [list \
  stage_load [concat [data_pins $stage_registers] [get_pins -of_objects $copy_gate -filter "name == GATE"]] \
  group_lookup [data_pins $hit_registers]]
set worst_path ""
set path_count 0
set part_lines ""
foreach {part pins} $parts {
  lassign [worst_path "the $part of the hazard lookup" -to $pins] path count
  incr path_count $count
  append part_lines [format "%s %.3f %s\n" $part [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
    set worst_path $path
  }
}
set worst [get_property $worst_path slack]
set endpoint [get_full_name [get_property $worst_path endpoint]]
set startpoint [get_full_name [get_property $worst_path startpoint]]
write_report hazard_lookup.txt [format "slack %.3f\nstartpoint %s\nendpoint %s\npaths %d\n%s" $worst $startpoint $endpoint $path_count $part_lines]

# The whole-cycle hops on either side: pin register to the second stage and
# its copies, and the group hits back to the write port
set hop_in [get_property [lindex [worst_path "the hop into the second stage" -from $load_registers -to [data_pins $stage_registers]] 0] slack]
set hop_out [get_property [lindex [worst_path "the hop from the group hits" -from $hit_registers -to [all_registers]] 0] slack]
set handle [open $build_dir/reports/hazard_lookup.txt a]
puts $handle [format "hop_pin_to_stage %.3f\nhop_hit_onward %.3f\n" $hop_in $hop_out]
close $handle
report_checks -path_delay max -from [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] \
  -fields {fanout capacitance} -digits 3 >> $build_dir/reports/hazard_lookup.txt

# TABLE PLACEMENT
# Centre and extent of the table's cells, against the second LBA stage and
# its copies, which fan out to it
proc centre {insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set x_low ""
  set x_high ""
  foreach inst $insts {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    if {$x_low eq "" || $cx < $x_low} {
      set x_low $cx
    }
    if {$x_high eq "" || $cx > $x_high} {
      set x_high $cx
    }
  }
  set count [llength $insts]
  return [format "x %.1f y %.1f span_x %.1f-%.1f cells %d" [expr {$x / $count}] [expr {$y / $count}] $x_low $x_high $count]
}
set table_insts {}
set lookup_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match u_hazard.* $name]} {
    lappend table_insts $inst
  } elseif {[string match u_wr_ingress.lookup_lba* $name] || [string match u_hazard.g_copy*.lba_copy* $name]} {
    lappend lookup_insts $inst
  }
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set handle [open $build_dir/reports/hazard_lookup.txt a]
puts $handle [format "\nplaced_cell_area %.1f" $cell_area]
puts $handle "table [centre $table_insts]"
puts $handle "lookup_register [centre $lookup_insts]"
close $handle
