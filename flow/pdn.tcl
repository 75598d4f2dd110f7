source [file join [file dirname [info script]] common.tcl]

read_checkpoint 2_scan_swap

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

source [file join [file dirname [info script]] pdn_grid.tcl]

# CHECKS
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

write_checkpoint 3_power_grid
