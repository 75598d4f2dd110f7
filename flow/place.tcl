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

# UTILIZATION
proc utilization {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set core [$block getCoreArea]
  return [expr {$area * $units * $units / (double([$core dx]) * [$core dy])}]
}
set scan_utilization [utilization]

# GLOBAL PLACEMENT
# Timing-driven; the placer sizes and buffers on its own, which the second
# utilization figure includes. The scan enable and the tie nets are held
# whole for the stitching, which builds the enable tree and the tie cells by
# place; the placer's repair would buffer the constant nets across the block.
set_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $tie_cells [[$inst getMaster] getName]]} {
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
  }
}

# HEADER SELECT PADDING
# Combinational cells from the bank header registers to the next registers.
# The padding counts in global placement only: legalization closes the gaps
# within rows again, and the spread holds.
set header_logic {}
set header_outputs [get_pins -of_objects [get_cells $header_registers] -filter "direction == output"]
foreach cell [get_fanout -from $header_outputs -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    lappend header_logic $cell
  }
}
lassign $header_logic_padding pad_left pad_right
set_placement_padding -instances $header_logic -left $pad_left -right $pad_right
puts "header select padding: [llength $header_logic] cells, $pad_left and $pad_right sites"

global_placement -timing_driven -density $place_density -random_seed $place_seed
set placed_utilization [utilization]

write_report utilization.txt [format "scan_netlist %.4f\nglobal_placement %.4f\ntarget %.3f\ntolerance %.3f\n" \
  $scan_utilization $placed_utilization $target_utilization $utilization_tolerance]
# The outline fixed at RTL freeze was sized to the target; a later netlist
# may fill less of it, and nothing is added to make up the difference
foreach value [list $scan_utilization $placed_utilization] {
  if {[llength $frozen_core] == 2} {
    if {$value > $target_utilization + $utilization_tolerance} {
      fail [format "utilization %.4f is over %.3f + %.3f in the frozen outline" $value $target_utilization $utilization_tolerance]
    }
  } elseif {abs($value - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.4f is outside %.3f +- %.3f" $value $target_utilization $utilization_tolerance]
  }
}

write_checkpoint 4_global_place
