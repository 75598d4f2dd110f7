# CLOCKS

# scan_clk reaches every register through the clock muxes of the three functional trees
create_clock -name scan_clk -period 40.0 -waveform {0 20.0} [get_ports scan_clk]

set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE

# Shift mode: every clock mux passes scan_clk
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The tester launches scan_in and samples scan_out at the west edge. Outside the block each side takes 40%
# of the period, which leaves 24 ns to the first and last segment of a chain that spans the whole outline.
set_input_delay {*}$scan -max 16.0 [get_ports scan_in*]
set_input_delay {*}$scan -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan -min 0.0 [get_ports scan_out*]

# The functional budgets do not apply in shift. The data ports still reach port registers, so they are timed
# on scan_clk with the same 40% and no hold margin at the neighbours, to keep every register pin timed.
set data_inputs [get_ports {bm_* nrz_* reg_* bc_*} -filter "direction == input"]
set data_outputs [get_ports {bm_* nrz_* reg_* bc_*} -filter "direction == output"]
set_input_delay {*}$scan -max 16.0 $data_inputs
set_input_delay {*}$scan -min 0.0 $data_inputs
set_output_delay {*}$scan -max 16.0 $data_outputs
set_output_delay {*}$scan -min 0.0 $data_outputs

# RESETS

# The reset pins start at the scan_clk edge, so that their paths have a start in the timer
set_input_delay -clock scan_clk 0.0 [get_ports {core_rst_n cpu_rst_n rc_rst_n}]

# In scan mode the reset pins drive the register clears directly, through trees that span the block. They
# stay asynchronous inputs, bounded to half the scan_clk period so that a pin change reaches every clear
# before the next edge.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n cpu_rst_n rc_rst_n}]

# The tester changes a reset pin only while scan_clk is stopped, so the pins have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n cpu_rst_n rc_rst_n}]
