current_design moraine_fmt
create_clock -name core_clk -period 8.510000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.256000 core_clk
set_clock_uncertainty -hold 0.050000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]

# Bit 46 of the entry renamed to 48, which the hazard table does not have
set_input_delay 3.400000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_hazard.g_entry[3].entry_start[48]$_DFF_P_/CLK}] [get_ports {bm_wr_valid}]
set_input_delay 0.400000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_hazard.g_entry[3].entry_start[48]$_DFF_P_/CLK}] [get_ports {bm_wr_valid}]
