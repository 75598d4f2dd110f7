source [file join [file dirname [info script]] common.tcl]

read_checkpoint 5_scan_stitch
read_constraints

# ELECTRICAL REPAIR
# Slew, load and fanout limits, with the reset and select trees that
# synthesis left unbuffered; no timing repair before the clock tree
estimate_parasitics -placement
repair_design
connect_supplies

# DETAILED PLACEMENT
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/check_placement.txt} message]} {
  fail "placement is not legal: $message"
}
check_macros
check_supplies

write_checkpoint 6_detail_place

# Netlist for the equivalence check, in a folder of its own
file mkdir $build_dir/netlist
write_verilog $build_dir/netlist/$design_name.v
