source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# FIELDS' RELEASE
# The fields' reset is released through the delay flops' clear-to-output arc,
# which the timer leaves out unless told, so sign-off times that release only
# from the delay flops' clock. This session turns the arcs on and times the
# release from the cpu reset synchroniser's last stage to the 24 FORMAT and
# BAND_SEQ reset pins (recovery and removal) and to the two gate enables.
set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set clear_arcs $::env(CHECK_CLEAR_ARCS)
file mkdir $out_dir

set sta_preset_clear_arcs_enabled $clear_arcs
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_name
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $::env(CHECK_SPEF)

set start [get_pins -hierarchical {u_clock_reset.u_cpu_reset_cpu.stage?2?$_DFF_P_/CLK}]
# The second delay flop's output pin; a net given to -through stops the timer
set delay_pin [get_pins -hierarchical {u_clock_reset.cpu_fields_delay?1?$_DFF_PN0_/Q}]
set field_resets [get_pins -hierarchical {u_regs.cfg_format*/RESET_B u_regs.cfg_band_seq*/RESET_B}]
set gate_enables [get_pins -hierarchical {u_regs.u_format_gate.u_gate/GATE u_regs.u_band_seq_gate.u_gate/GATE}]
if {[llength $start] != 1 || [llength $delay_pin] != 1 || [llength $field_resets] != 24 || [llength $gate_enables] != 2} {
  puts "FAIL found [llength $start] starts, [llength $delay_pin] delay outputs, [llength $field_resets] field resets\
    and [llength $gate_enables] gate enables"
  exit 1
}

set lines {}
set failures 0
foreach {name ends} [list resets $field_resets gates $gate_enables] {
  foreach delay {max min} {
    set paths [find_timing_paths -from $start -through $delay_pin -to $ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend lines [format "%-6s %-4s no path through the delay flops' clear" $name $delay]
      incr failures
      continue
    }
    set path [lindex [lsort -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
    set slack [get_property $path slack]
    lappend lines [format "%-6s %-4s slack %8.3f ns  to %s" $name $delay $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failures
    }
    report_checks -from $start -through $delay_pin -to $ends -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 3 > $out_dir/${name}_$delay.txt
  }
}
set handle [open $out_dir/release_timing.txt w]
puts $handle "corner $corner, clear arcs $clear_arcs"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failures > 0} {
  puts "FAIL the fields' release: $failures of 4 checks unmet or untimed"
  exit 1
}
puts "the fields' release is timed through the delay flops' clear and met"
