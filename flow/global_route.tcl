source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_checkpoint 8_cts $repair_corners
set ::clock_tree_built 1
set ::port_margin_applied 1
read_mode_constraints
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]

# LAYERS
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing starts only from a clean route.
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary global_route_timing_before_repair.txt

# TIMING REPAIR
# On the routes' parasitics, with the nets that repairs touch routed again
add_domain_hold_margin
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_repair.rpt

# ANTENNAS
# Diodes where the global routes break the ratio with a margin; the cells
# they add are legalised and routed in
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_placement
global_route -end_incremental
connect_supplies
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/global_route_check_placement.txt} message]} {
  fail "placement is not legal: $message"
}
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_trees global_route_clock_trees.txt
report_timing_summary global_route_timing_summary.txt
report_cell_area global_route_cell_area.txt
check_antennas -report_file $build_dir/reports/global_route_antennas.txt
report_checks -scene slow -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
  > $build_dir/reports/global_route_setup_paths.txt

write_checkpoint 9_global_route
