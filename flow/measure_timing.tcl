source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One mode at one corner, from the final netlist and its parasitics, as the
# sign-off times them: the own checks judge the tables written here
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

foreach library [corner_libraries $check_corner] {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_name
set ::clock_tree_built 1
read_sdc [expr {$check_mode eq "func" ? $sdc_file : $shift_sdc_file}]
read_spef $::env(CHECK_SPEF)

# CLOCK PINS
# Register and SRAM clock pins with their early and late arrival at the
# rising edge, and every pin of the clock networks with its slew
proc slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set handle [open $out_dir/clock_pins.tsv w]
puts $handle "clock\tpin\tkind\tearly_ns\tlate_ns\tslew_ns"
set sinks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "macro" : "register"}]
    dict set sinks [get_full_name $pin] 1
    puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f" [get_name $clock] [get_full_name $pin] $kind \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [slew $pin]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && ![dict exists $sinks [get_full_name $pin]]} {
    puts $handle [format "-\t%s\tnetwork\t-\t-\t%.4f" [get_full_name $pin] [slew $pin]]
  }
}
close $handle

# SLACK
set handle [open $out_dir/slack.txt w]
puts $handle [format "setup_ns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_ns %.4f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
