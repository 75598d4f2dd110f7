source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow reports.tcl]
source [file join [file dirname [info script]] procs.tcl]

# RECORD-CUT ECO: TIMING
# The edited and routed database with the constraints read afresh, timed at
# the extraction of each corner, repaired where it fails, and recorded
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::session_corners $repair_corners
read_db $build_dir/record_cut/edited.odb
set ::clock_tree_built 1
set ::port_margin_applied 1
read_mode_constraints
add_domain_hold_margin
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $build_dir/record_cut/state.tcl
set place [dict create]
set fill_masters $fill_cells
set eco_prefix eco_record_cut_
set hold_delay_cell sg13g2_dlygate4sd3_1

# EXTRACTED TIMING
# Each corner with its own scale of the nominal capacitance, in both modes
file mkdir $build_dir/record_cut
set spef_scaler [file join [file dirname [info script]] .. .. flow spef_corner.py]
proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/record_cut/nominal.spef
  foreach corner $::session_corners {
    set spef $::build_dir/record_cut/$corner.spef
    exec $::env(FLOW_PYTHON) $::spef_scaler $::build_dir/record_cut/nominal.spef $spef \
      --factor [dict get $::corner_capacitance $corner]
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
}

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

read_corner_parasitics
report_timing_summary record_cut_timing_routed.txt
write_db $build_dir/record_cut/first_route.odb
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_mode [scene_mode $scene]
  report_checks -scene $scene -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 \
    > $build_dir/reports/record_cut_first_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 \
    > $build_dir/reports/record_cut_first_hold_$scene.txt
}
set_mode func
set before [violation_count]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_mode [scene_mode $scene]
  report_checks -scene $scene -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 \
    > $build_dir/reports/record_cut_hold_before_$scene.txt
}
set_mode func
lappend lines "violations_after_first_route $before"

# REPAIR
# Only where extracted timing or a limit fails, or hold falls below the
# repair margin. Start cells keep their size and place; the repair buffers
# go into fill like the other new cells, and their nets are routed again.
set repaired {}
if {$before > 0} {
  set pins_repair [net_pins]
  set repair_start [dict create]
  foreach inst [$block getInsts] {
    dict set repair_start [$inst getName] 1
  }
  global_route -start_incremental
  # Hold: a delay cell at each endpoint under the margin first, since the
  # fast corner takes about ten of the repair's buffers for 0.1 ns; the
  # repair then mends what is left
  set short {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set_mode [scene_mode $scene]
    foreach path [find_timing_paths -scene $scene -path_delay min -slack_max $hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {$pin ni $short} {
        lappend short $pin
      }
    }
  }
  set_mode func
  set delay_index 0
  foreach pin $short {
    if {[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] isDoNotTouch]} {
      continue
    }
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $hold_delay_cell \
      -buffer_name ${eco_prefix}hold_delay_$delay_index -net_name ${eco_prefix}hold_delay_${delay_index}_net
    incr delay_index
  }
  lappend lines "hold_delay_cells $delay_index"
  set touch_free {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [[$inst getMaster] getName] ni $fill_masters} {
      $inst setDoNotTouch 1
      lappend touch_free $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $repair_start [$inst getName]]} {
      lappend added $inst
      lappend repaired [$inst getName]
      dict set place [$inst getName] [center $inst]
    }
  }
  read_free_sites
  foreach inst $added {
    legalize $inst
  }
  foreach inst $touch_free {
    $inst setDoNotTouch 0
  }
  connect_supplies
  set second [route_touched $pins_repair]
  lappend lines "repair_cells [llength $repaired]" "nets_rerouted_repair [llength $second]" \
    "router_violations_repair [detailed_route_num_drvs]"
  foreach name $second {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
  read_corner_parasitics
  lappend lines "violations_after_repair [violation_count]"
}

# RECORD
# Cells added, removed, resized and moved against the start, by kind
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_added 0 fill_removed 0 fill_resized 0]
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set added_by_master [dict create]
dict for {name item} $now {
  lassign $item master location orient
  set is_fill [expr {$master in $fill_masters}]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {$is_fill ? "fill_added" : "added"}]
    if {!$is_fill} {
      dict incr added_by_master $master
    }
  } else {
    lassign [dict get $start_cells $name] start_master start_location start_orient
    if {$start_master ne $master} {
      dict incr counts [expr {$is_fill ? "fill_resized" : "resized"}]
    }
    if {$start_location ne $location || $start_orient ne $orient} {
      dict incr counts moved
    }
  }
}
dict for {name item} $start_cells {
  if {![dict exists $now $name]} {
    dict incr counts [expr {[lindex $item 0] in $fill_masters ? "fill_removed" : "removed"}]
  }
}
dict for {key value} $counts {
  lappend lines "cells_$key $value"
}
lappend lines "nets_rerouted_total [llength $rerouted]"
dict for {master count} [lsort -stride 2 $added_by_master] {
  lappend lines "added $master $count"
}
foreach item $joined {
  lappend lines "joined [join $item]"
}
lappend lines {*}$chain_report
for {set index 0} {$index < [llength $chain_lengths]} {incr index} {
  lappend lines "chain $index [join [lindex $chain_lengths $index]]"
}
set distances [lmap move $moves {lindex $move 1}]
lappend lines [format "legalized %d cells, mean %.1f um, largest %.1f um from their places" [llength $moves] \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
write_report record_cut_summary.txt "[join $lines \n]\n"
if {[dict get $counts moved] > 0 || [dict get $counts removed] > 0} {
  fail "start cells moved ([dict get $counts moved]) or removed ([dict get $counts removed])"
}
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/record_cut_check_placement.txt} message]} {
  fail "placement is not legal: $message"
}

# REPORTS
check_antennas -report_file $build_dir/reports/record_cut_antennas.txt
report_timing_summary record_cut_timing_summary.txt
report_clock_trees record_cut_clock_trees.txt
report_cell_area record_cut_cell_area.txt

write_checkpoint 11_eco
