# CLOCKS

# Speed grade of the SoC's clock generator: 130 MHz unless FMT_GRADE_MHZ names the 117.5 MHz grade
set grade_mhz 130
if {[info exists ::env(FMT_GRADE_MHZ)]} {
    set grade_mhz $::env(FMT_GRADE_MHZ)
}
set core_period [dict get {130 7.692 117.5 8.51} $grade_mhz]
set cpu_period [expr {2.0 * $core_period}]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]

# cpu_clk is core_clk divided by two in the clock generator and enters on a port of its own, so it is a
# clock of its own whose rising edges fall on every second core_clk edge. Both are timed against each other.
create_clock -name cpu_clk -period $cpu_period -waveform [list 0 $core_period] [get_ports cpu_clk]

create_clock -name rc_clk -period 12.5 -waveform {0 6.25} [get_ports rc_clk]

# Setup 3% of the 117.5 MHz periods, kept at 130 MHz where 3% would be less; hold 50 ps
set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.511 [get_clocks cpu_clk]
set_clock_uncertainty -setup 0.375 [get_clocks rc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cpu_clk rc_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE

# Functional mode: every clock mux passes its functional clock
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: chains hold and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cpu [at_mean_arrival cpu_clk]
set rc [at_mean_arrival rc_clk]

# North edge, buffer manager
set_input_delay {*}$core -max 3.4 [get_ports bm_* -filter "direction == input"]
set_input_delay {*}$core -min 0.4 [get_ports bm_* -filter "direction == input"]
set_output_delay {*}$core -max 3.4 [get_ports bm_* -filter "direction == output"]
set_output_delay {*}$core -min -0.5 [get_ports bm_* -filter "direction == output"]

# South edge, read channel
set_input_delay {*}$rc -max 5.6 [get_ports nrz_* -filter "direction == input"]
set_input_delay {*}$rc -min 0.8 [get_ports nrz_* -filter "direction == input"]
set_output_delay {*}$rc -max 5.6 [get_ports nrz_* -filter "direction == output"]
set_output_delay {*}$rc -min 0.0 [get_ports nrz_* -filter "direction == output"]

# West edge, register port
set_input_delay {*}$cpu -max 8.5 [get_ports reg_* -filter "direction == input"]
set_input_delay {*}$cpu -min 0.0 [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$cpu -max 8.5 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$cpu -min 0.0 [get_ports reg_* -filter "direction == output"]

# East edge, band cache
set_input_delay {*}$core -max 3.8 [get_ports bc_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports bc_* -filter "direction == input"]
set_output_delay {*}$core -max 3.8 [get_ports bc_* -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports bc_* -filter "direction == output"]

# West edge, scan ports on their chain's clock. The tester holds scan_in and ignores scan_out in this mode;
# 40% of the period, as in shift, keeps the first and last flops of each chain timed.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max [expr {ceil(400.0 * $core_period) / 1000.0}] $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max [expr {ceil(400.0 * $core_period) / 1000.0}] $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$cpu -max [expr {ceil(400.0 * $cpu_period) / 1000.0}] [get_ports {scan_in[6]}]
set_input_delay {*}$cpu -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$cpu -max [expr {ceil(400.0 * $cpu_period) / 1000.0}] [get_ports {scan_out[6]}]
set_output_delay {*}$cpu -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$rc -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rc -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$rc -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$rc -min 0.0 [get_ports {scan_out[7]}]

# RESETS

# Each reset pin starts at its own domain's edge, so that its paths have a start in the timer
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock cpu_clk 0.0 [get_ports cpu_rst_n]
set_input_delay -clock rc_clk 0.0 [get_ports rc_rst_n]

# The reset pins are asynchronous and reach only the first stages of their reset synchronisers and the
# asynchronous set of bc_full. 5 ns keeps the skew between the synchronisers of one pin well under a core_clk
# cycle, so both ends of every crossing are released in the cycles that the specification counts.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n cpu_rst_n rc_rst_n}]

# A synchroniser takes its pin at any time, so the pins have no hold requirement
set_false_path -hold -from [get_ports {core_rst_n cpu_rst_n rc_rst_n}]

# CROSSINGS BETWEEN rc_clk AND core_clk

# Gray pointers and live and slot flags of both elastic buffers enter two-stage synchronisers. 5 ns, below the
# shorter period of the two clocks, keeps the bits of one Gray word within one source cycle of each other.
set_max_delay 5.0 -ignore_clock_latency -to [get_pins {u_ebw.*_sync.stage[0]*/D u_ebr.*_sync.stage[0]*/D}]

# A synchroniser's first stage samples at any phase, so these paths have no hold requirement
set_false_path -hold -to [get_pins {u_ebw.*_sync.stage[0]*/D u_ebr.*_sync.stage[0]*/D}]

# Mark entries are written on the writing clock and read on the other only once the synchronised mark pointer
# shows them written, at least two reading cycles later. The same bound keeps them within that window.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_ebw.mark_entry*}] -to [get_clocks rc_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_ebr.mark_entry*}] -to [get_clocks core_clk]

# An entry is used only once it has stopped changing for two reading cycles, so these paths have no hold
# requirement
set_false_path -hold -from [get_cells {u_ebw.mark_entry*}] -to [get_clocks rc_clk]
set_false_path -hold -from [get_cells {u_ebr.mark_entry*}] -to [get_clocks core_clk]
