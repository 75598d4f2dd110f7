source [file join [file dirname [info script]] common.tcl]

read_checkpoint 3_power_grid
read_constraints

# CONSTRAINT CHECKS
# Any line from these checks names an unconstrained endpoint or an
# unclocked register and stops the flow.
foreach check {unconstrained_endpoints no_clock} {
  set report $build_dir/reports/check_setup_$check.txt
  check_setup -$check -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    fail "check_setup -$check:\n[join [lrange [split $text \n] 0 20] \n]"
  }
}
check_macros
check_supplies

# GLOBAL PLACEMENT
global_placement -density $place_density -random_seed $place_seed

# UTILIZATION
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [[$inst getMaster] getWidth]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $units / $units}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
write_report utilization.txt [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization %.4f\n" \
  $cell_area $macro_area $core_area $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization %.4f is outside %.3f +- %.3f" $utilization $target_utilization $utilization_tolerance]
}

write_checkpoint 4_global_place
