current_design moraine_fmt
create_clock -name core_clk -period 8.510000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]

# The port budgets still resolved by the sign-off's helper, which a chip team does not have
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3.4 [get_ports {bm_wr_valid}]
set_input_delay {*}$core -min 0.4 [get_ports {bm_wr_valid}]
