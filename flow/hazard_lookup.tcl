source [file join [file dirname [info script]] common.tcl]

read_checkpoint 6_detail_place
read_constraints
estimate_parasitics -placement

# LOOKUP PATH
# Every register of the hazard table that the lookup LBA reaches, at the
# slow corner with the constraints' derate and uncertainty, before the tree
set lookup_pins [get_pins -of_objects [get_cells -quiet {u_hazard.lookup_hit* u_hazard.*match*}] -filter "direction == input"]
if {[llength $lookup_pins] == 0} {
  fail "no register of the hazard lookup found"
}
set lookup_registers [get_cells -quiet {u_wr_ingress.lookup_lba*}]
if {[llength $lookup_registers] == 0} {
  fail "no lookup LBA register found"
}
set paths [concat \
  [find_timing_paths -path_delay max -to $lookup_pins -group_path_count 1000 -endpoint_path_count 1] \
  [find_timing_paths -path_delay max -from $lookup_registers -group_path_count 1000 -endpoint_path_count 1]]
if {[llength $paths] == 0} {
  fail "no timed path through the hazard lookup"
}
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_path $path
  }
}
set endpoint [get_full_name [get_property $worst_path endpoint]]
set startpoint [get_full_name [get_property $worst_path startpoint]]
write_report hazard_lookup.txt [format "slack %.3f\nstartpoint %s\nendpoint %s\npaths %d\n" $worst $startpoint $endpoint [llength $paths]]
# The whole-cycle hops on either side: pin register to second stage, and
# the hit back to the write port
proc worst_slack {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no timed path for a hop of the lookup"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set stage_pins [get_pins -of_objects $lookup_registers -filter "direction == input"]
set hit_registers [get_cells {u_hazard.lookup_hit*}]
set hop_in [worst_slack [get_cells {u_wr_ingress.lba_pin*}] $stage_pins]
set hop_out [worst_slack $hit_registers [all_registers]]
set handle [open $build_dir/reports/hazard_lookup.txt a]
puts $handle [format "hop_pin_to_stage %.3f\nhop_hit_onward %.3f\n" $hop_in $hop_out]
close $handle
report_checks -path_delay max -from [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] \
  -fields {fanout capacitance} -digits 3 >> $build_dir/reports/hazard_lookup.txt

# TABLE PLACEMENT
# Centre and extent of the table's cells, against the lookup LBA registers
# that fan out to it and the band-cache pins that feed its push stages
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
  } elseif {[string match u_wr_ingress.lookup_lba* $name]} {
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
