source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_checkpoint 10_route $repair_corners
set ::clock_tree_built 1
read_mode_constraints
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_timing_summary eco_timing_before.txt

proc violation_count {} {
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set_mode [scene_mode $scene]
    foreach delay {max min} {
      incr count [llength [find_timing_paths -scene $scene -path_delay $delay -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    }
  }
  set_mode func
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

# Pins of each net with the places of their cells, to find the nets that a
# repair touched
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

# ROUND
# Only when extracted timing or a limit fails: fillers out, the repairs on
# the routed design, wires of every net whose pins changed or moved taken
# off, then the nets routed again and the rows filled
set before [violation_count]
set lines [list "violations_before $before"]
if {$before > 0} {
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  set pins_after [net_pins]
  set touched 0
  dict for {name list} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -verbose 1
  filler_placement $fill_cells
  connect_supplies
  check_supplies
  lappend lines "nets_rerouted $touched" "router_violations [detailed_route_num_drvs]"
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  lappend lines "violations_after [violation_count]"
}
write_report eco_summary.txt "[join $lines \n]\n"

# REPORTS
check_antennas -report_file $build_dir/reports/eco_antennas.txt
report_timing_summary eco_timing_summary.txt
report_clock_trees eco_clock_trees.txt
report_cell_area eco_cell_area.txt

write_checkpoint 11_eco
