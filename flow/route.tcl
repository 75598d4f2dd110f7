source [file join [file dirname [info script]] common.tcl]

read_checkpoint 9_global_route
set ::clock_tree_built 1
read_constraints $sdc_file func
set_dont_use $dont_use_cells
set_extraction_rules_file $extraction_rules

# FILL
# Plain fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
connect_supplies
check_supplies

# DETAILED ROUTE
set_routing_layers -signal $signal_layer_min-$signal_layer_max
detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/reports/route_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/route_antennas.txt
write_report route_summary.txt [format "router_violations %d\nantenna_nets %d\n" $violations [ant::antenna_violation_count]]

write_checkpoint 10_route
