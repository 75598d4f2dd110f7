source [file join [file dirname [info script]] common.tcl]

read_checkpoint 6_detail_place
read_constraints
estimate_parasitics -placement

# PER CLOCK
# Worst and total negative slack by capturing clock, and of the recovery and
# removal checks, from the worst path to each endpoint; hold with ideal clocks
# is shown for the record only, before the tree and hold repair
proc slack_summary {group delay} {
  set file $::build_dir/reports/${::mode}_endpoints_${delay}_$group.txt
  report_checks -path_delay $delay -path_group $group -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $file
  set handle [open $file]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line match slack]} {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $handle
  return [format "%-12s %-4s endpoints %6d  wns %8s  tns %10.3f" $group $delay $count $worst $total]
}

set lines {}
foreach delay {max min} {
  foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] asynchronous] {
    lappend lines [slack_summary $group $delay]
  }
}
write_report ${mode}_placed_timing_summary.txt "[join $lines \n]\n"

# WORST PATHS
report_wns > $build_dir/reports/${mode}_placed_wns.txt
report_tns > $build_dir/reports/${mode}_placed_tns.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
  > $build_dir/reports/${mode}_placed_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build_dir/reports/${mode}_placed_hold_paths.txt
report_design_area > $build_dir/reports/placed_area.txt

if {$mode ne "func"} {
  exit 0
}

# STATIC DROP
# An estimate with the tool's default activity at the slow corner; the
# sign-off figure comes from the workload
set_pdnsim_net_voltage -net $power_net -voltage $slow_supply
set_pdnsim_net_voltage -net $ground_net -voltage 0
report_power > $build_dir/reports/placed_power.txt
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -voltage_file $build_dir/reports/placed_voltage_$net.csv
}
