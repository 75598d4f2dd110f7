source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_checkpoint 11_eco $report_corners
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
file mkdir $build_dir/final
write_verilog $build_dir/final/$design_name.v
write_verilog -include_pwr_gnd $build_dir/final/${design_name}_power.v
foreach mode {func shift} {
  write_sdc -mode $mode $build_dir/final/${design_name}_$mode.sdc
}

# PARASITICS
set_extraction_rules_file $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final/$design_name.spef
foreach corner $session_corners {
  set spef $build_dir/final/${design_name}_$corner.spef
  exec $::env(FLOW_PYTHON) [file join [file dirname [info script]] spef_corner.py] \
    $build_dir/final/$design_name.spef $spef --factor [dict get $corner_capacitance $corner]
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}

# REPORTS
report_timing_summary final_timing_summary.txt
report_clock_trees final_clock_trees.txt
report_cell_area final_cell_area.txt
report_design_area > $build_dir/reports/final_area.txt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_mode [scene_mode $scene]
  report_checks -scene $scene -path_delay max -group_path_count 2 -digits 3 > $build_dir/reports/final_setup_paths_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 2 -digits 3 > $build_dir/reports/final_hold_paths_$scene.txt
}
set_mode func
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/reports/final_limits.txt
