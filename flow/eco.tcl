source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_checkpoint 10_route $repair_corners
set ::clock_tree_built 1
set ::port_margin_applied 1
read_mode_constraints
add_domain_hold_margin
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]

# EXTRACTED TIMING
# Each corner with its own scale of the nominal capacitance, in both modes,
# as the sign-off times it
file mkdir $build_dir/eco
set spef_scaler [file join [file dirname [info script]] spef_corner.py]
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/eco/nominal.spef
  foreach corner $::session_corners {
    set spef $::build_dir/eco/$corner.spef
    exec $::env(FLOW_PYTHON) $::spef_scaler $::build_dir/eco/nominal.spef $spef \
      --factor [dict get $::corner_capacitance $corner]
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}
read_corner_parasitics
report_timing_summary eco_timing_before.txt

proc violation_count {} {
  set count 0
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set_mode [scene_mode $scene]
    incr count [llength [find_timing_paths -scene $scene -path_delay max -slack_max 0.0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    incr count [llength [find_timing_paths -scene $scene -path_delay min -slack_max $::hold_margin \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  set_mode func
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  incr count [sta::max_fanout_violation_count]
  return $count
}

# Hold uncertainty of every clock in both modes, raised by extra
proc raise_hold_uncertainty {extra} {
  set_mode func
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $extra}] [get_clocks $::tree_clocks]
  lassign $::domain_hold_clocks first second
  set domain [expr {$::domain_hold_uncertainty + $extra}]
  set_clock_uncertainty -hold -from [get_clocks $first] -to [get_clocks $second] $domain
  set_clock_uncertainty -hold -from [get_clocks $second] -to [get_clocks $first] $domain
  set_mode shift
  set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $extra}] [all_clocks]
  set_mode func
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
# Only when extracted timing or a limit fails, or hold falls below the
# repair margin: fillers out, the repairs on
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
  # On routed wires a repair aimed at a margin of zero or more also pads ends
  # that meet it narrowly (696 buffers for 50 ends short by 17 ps on average).
  # The margin rides on the hold uncertainty instead, and the repair aims
  # just under zero.
  raise_hold_uncertainty $hold_margin
  repair_timing -hold -hold_margin $hold_repair_aim
  raise_hold_uncertainty 0.0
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
  read_corner_parasitics
  lappend lines "violations_after [violation_count]"
}
write_report eco_summary.txt "[join $lines \n]\n"

# REPORTS
check_antennas -report_file $build_dir/reports/eco_antennas.txt
report_timing_summary eco_timing_summary.txt
report_clock_trees eco_clock_trees.txt
report_cell_area eco_cell_area.txt

write_checkpoint 11_eco
