source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# A fresh timer with nothing but the hand-off files of one mode and corner;
# the make rule fails on any warning or error printed while they are read
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)

foreach library [corner_libraries $check_corner] {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_name
read_spef $::env(CHECK_SPEF)

# A hand-off SDC stands alone, so a file that it sources is an error even
# where this machine has that file
rename source plain_source
proc source {args} {
  puts "Error: the constraints source [lindex $args end]"
  exit 1
}
read_sdc $::env(CHECK_SDC)
rename source {}
rename plain_source source

# ENDPOINTS
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks

# Spare flops take no clock: their clock pins are counted apart, and any
# other unclocked pin is a warning as before
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set spare_pins {}
set other_pins {}
foreach line [split $unclocked \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning:* $pin]} {
    continue
  }
  if {[string match $spare_prefix* $pin]} {
    lappend spare_pins $pin
  } else {
    lappend other_pins $pin
  }
}
if {[llength $other_pins] > 0} {
  puts "Warning: There are [llength $other_pins] unclocked register/latch pins."
  foreach pin $other_pins {
    puts "  $pin"
  }
}
puts [format "HANDOFF-SDC %-5s %-4s %d spare clock pins unclocked, counted apart" $check_mode $check_corner [llength $spare_pins]]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "HANDOFF-SDC-ERROR no path is timed in $check_mode at $check_corner"
  exit 1
}
report_checks -path_delay max -format end -digits 3
report_checks -path_delay min -format end -digits 3
puts [format "HANDOFF-SDC %-5s %-4s setup %.3f ns hold %.3f ns" $check_mode $check_corner $setup $hold]
