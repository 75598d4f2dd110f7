source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_checkpoint 6_detail_place $repair_corners
read_constraints $sdc_file func
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc is_buffer {inst} {
  set cell [sta::db_inst_to_sta $inst]
  return [[$cell liberty_cell] is_buffer]
}

# CLOCK MUXES
# Each functional clock passes one clock mux, whose other input is scan_clk.
# Placement pulls the muxes towards their trees; they go back beside their
# ports on the west edge and stay there, so that scan_clk reaches the three
# at one time and the trees start from the ports.
proc clock_mux {clock} {
  foreach iterm [[$::block findNet $clock] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "$clock drives no clock mux"
}

foreach clock $tree_clocks {
  set mux [clock_mux $clock]
  set port_box [[$block findBTerm $clock] getBBox]
  set x [expr {[[$block getCoreArea] xMin] + 2 * $site_width * $units}]
  set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  $mux setLocation [expr {round($x)}] [expr {round($y)}]
}
detailed_placement
foreach clock $tree_clocks {
  [clock_mux $clock] setPlacementStatus FIRM
}
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches meets a buffer first: an input drives only
# buffers, an output is driven by one. A register at the pin counts as
# logic here. The test-mode ports are held by case analysis in every mode.
proc port_location {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {inst term} {
  lassign [location $inst] x y
  lassign [port_location $term] port_x port_y
  return [expr {abs($x - $port_x) + abs($y - $port_y)}]
}

# A buffer that placement's repair put on an input serves as its port buffer
# only this near the pin, in microns. Farther in, the port net is a long
# wire, which a timing view carries only as a pin capacitance, and a top
# then times the port differently from the flat block (scan_in[3] and
# scan_in[4] at 130 MHz).
set port_buffer_reach 50.0

set port_buffer_count 0
set port_buffers {}
set port_nets {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getName] in $port_buffer_skip || [$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name port_buffer_$port_buffer_count
  if {[$term getIoType] eq "INPUT"} {
    set unbuffered 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq $antenna_diode} {
        continue
      }
      if {[[$inst getMaster] isBlock] || ![is_buffer $inst] || [distance $inst $term] > $port_buffer_reach} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} {
      # Buffers that placement's repair put on the port already serve, and
      # they and the port net stay as they are, or a later repair can move a
      # register's pin onto the port net itself (cpu_rst_n at 130 MHz)
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
          lappend port_buffers [sta::db_inst_to_sta [$iterm getInst]]
        }
      }
      lappend port_nets $net
      continue
    }
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [port_location $term] \
      -buffer_name $name -net_name ${name}_net]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]]} {
      continue
    }
    # The port keeps its net; the driver and the inner loads move to a new one
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [port_location $term] x y
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [sta::db_inst_to_sta $buffer]
  }
  incr port_buffer_count
}
# Repairs would take them out again
foreach buffer $port_buffers {
  set_dont_touch $buffer
}
foreach net $port_nets {
  $net setDoNotTouch 1
}
write_report port_buffers.txt "port_buffers $port_buffer_count\n"
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives the SRAMs a branch of their own near the root, which
# clocked them about 1.9 ns ahead of the registers on a first trial. Their
# clock pins leave its view here and join the register tree below.
set macro_clock_loads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clocks [lmap clock [get_property [[sta::db_inst_to_sta $inst] find_pin $pin_name] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      fail "[$inst getName]/$pin_name is clocked by {$clocks}"
    }
    lappend macro_clock_loads [list $iterm [lindex $clocks 0]]
    $iterm disconnect
  }
}

# TREES
# The gates' early clock of the placement stages gives way to the tree's own
set gate_pins [gate_clock_pins]
if {[llength $gate_pins] > 0} {
  unset_clock_latency $gate_pins
}
clock_tree_synthesis \
  -sink_clustering_size $tree_cluster_size \
  -distance_between_buffers $tree_buffer_distance \
  -max_skew $tree_max_skew \
  -no_inverters \
  -no_gate_clones
estimate_parasitics -placement

# TREE ROOTS
# Each functional clock enters one clock mux near the west edge; the mux's
# output net carries the functional clock and, in shift, scan_clk.
proc mux_output_net {clock} {
  set net [$::block findNet $clock]
  for {set depth 0} {$depth < 20} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    set net [[$inst getFirstOutput] getNet]
    if {![is_buffer $inst]} {
      return $net
    }
  }
  fail "no clock mux on $clock"
}

proc mean_latency {clock} {
  return [lindex [latency_figures [clock_arrivals $clock slow]] 1]
}

# BALANCE
# The trees come from separate ports and are built to one insertion delay,
# the largest, which is core_clk's: a chain of buffers behind each other
# mux brings its mean register arrival at the slow corner to within half a
# buffer of that. scan_clk then sees one balanced tree behind the three muxes.
set reference [mean_latency $tree_reference_clock]
set balance_lines [list [format "%s mean %.3f ns" $tree_reference_clock $reference]]
foreach clock $tree_clocks {
  if {$clock eq $tree_reference_clock} {
    continue
  }
  set net [mux_output_net $clock]
  set mux [[$net getFirstOutput] getInst]
  set latency [mean_latency $clock]
  set step 0.08
  set count 0
  set start $latency
  while {$reference - $latency > $step / 2.0} {
    insert_buffer -net [$net getName] -buffer_cell $tree_balance_buffer -location [location $mux] \
      -buffer_name clock_balance_${clock}_$count -net_name clock_balance_${clock}_${count}_net
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_latency $clock]
    set step [expr {max(0.01, $latency - $previous)}]
    incr count
    if {$count > 60} {
      fail "$clock does not reach the insertion delay of $tree_reference_clock"
    }
  }
  lappend balance_lines [format "%s mean %.3f ns before, %.3f ns after %d buffers" $clock $start $latency $count]
}
write_report clock_balance.txt "[join $balance_lines \n]\n"

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the parent net of the
# nearest ungated leaf of its clock that has room under the fanout limit and
# placed beside that leaf, so that it arrives about with the leaf's registers.
# The track-buffer banks' read data reaches its pin registers with little to
# spare, so their buffers are fed higher up the tree instead, from the nearest
# tree buffer whose output comes early enough for the macro to lead the
# registers' mean arrival by macro_early_lead.
proc tree_roots {} {
  set roots {}
  foreach clock $::tree_clocks {
    lappend roots [[mux_output_net $clock] getName]
  }
  return $roots
}

# An ungated leaf reaches a tree root through buffers alone
proc ungated {inst roots} {
  while {1} {
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[$net getName] in $roots} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
  }
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set roots [tree_roots]
set leaves [dict create]
foreach clock $tree_clocks {
  dict set leaves $clock {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves $clock [$driver getInst]
    }
  }
  dict set leaves $clock [lsort -unique [dict get $leaves $clock]]
}

# Ungated tree buffers of each clock with room on their output net, and the
# arrival at that output at the slow corner
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc tap_candidates {clock} {
  set found {}
  set nets [list [mux_output_net $clock]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      set output [[$inst getFirstOutput] getNet]
      lappend nets $output
      if {[input_count $output] < $::tree_cluster_size} {
        set pin [sta::db_inst_to_sta $inst]
        lappend found [list $inst [pin_arrival [$pin find_pin X] $clock]]
      }
    }
  }
  return $found
}

set candidates [dict create]
set macro_lines {}
set index 0
foreach load $macro_clock_loads {
  lassign $load iterm clock
  set macro [$iterm getInst]
  lassign [location $macro] macro_x macro_y
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  set ranked {}
  foreach leaf [dict get $leaves $clock] {
    lassign [location $leaf] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    set leaf [lindex $entry 1]
    # a clock gate drives registers too, but is no buffer to copy
    if {[$leaf findITerm A] eq "NULL"} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {[input_count $parent] < $tree_cluster_size && [ungated $leaf $roots]} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    fail "no leaf of $clock can take [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set name clock_macro_$index
  set early [string match $macro_early_tap [$macro getName]]
  set tap_net [[$chosen findITerm A] getNet]
  set level leaf
  set distance [lindex $entry 0]
  if {$early} {
    # The nearest tree buffer whose output comes early enough for the macro
    # to lead its registers' mean arrival by macro_early_lead
    if {![dict exists $candidates $clock]} {
      dict set candidates $clock [tap_candidates $clock]
    }
    set target [expr {[mean_latency $clock] - $macro_early_lead - $macro_tap_delay}]
    set ranked {}
    foreach candidate [dict get $candidates $clock] {
      lassign $candidate inst arrival
      if {$arrival > $target || $arrival < $target - $macro_tap_window} {
        continue
      }
      lassign [location $inst] x y
      lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    if {[llength $ranked] == 0} {
      fail "no tree buffer of $clock arrives near [format %.3f $target] ns for [$macro getName]"
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] distance tap
    set tap_net [[$tap getFirstOutput] getNet]
    set level [format "%.3f" [pin_arrival [[sta::db_inst_to_sta $tap] find_pin X] $clock]]
    set chosen $tap
    # An earlier macro may have filled the tap: a copy of the tap beside it,
    # on the same parent net, arrives with it and takes the macro instead
    if {[input_count $tap_net] >= $tree_cluster_size} {
      set parent [[$tap findITerm A] getNet]
      if {[input_count $parent] >= $tree_cluster_size} {
        fail "[$tap getName] and its parent net are full for [$macro getName]"
      }
      set copy [odb::dbInst_create $block [$tap getMaster] clock_tap_$index]
      set tap_net [odb::dbNet_create $block clock_tap_${index}_net]
      $tap_net setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm X] connect $tap_net
      lassign [location $tap] x y
      $copy setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
      $copy setPlacementStatus PLACED
      set chosen $copy
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $net
  $iterm connect $net
  # Beside the leaf or the tap, so that the long wire to the pin hangs on the
  # new buffer and not on the tree net, whose other sinks it would delay
  lassign [location $chosen] x y
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  if {[input_count $tap_net] > $tree_cluster_size} {
    fail "[$tap_net getName] drives [input_count $tap_net] clock pins, over $tree_cluster_size"
  }
  lappend macro_lines [format "%-44s %-6s %-9s %-6s %-28s %.1f um" [$macro getName] \
    [[$iterm getMTerm] getName] $clock $level [$chosen getName] $distance]
  incr index
}
write_report macro_clock_leaves.txt "[join $macro_lines \n]\n"

connect_supplies
detailed_placement

# PROPAGATED CONSTRAINTS
# Port budgets move to the mean register arrival, and both modes join, so
# that hold in shift is repaired with the functional hold.
set ::clock_tree_built 1
set ::port_margin_applied 1
read_mode_constraints
estimate_parasitics -placement
report_clock_trees cts_clock_trees_before_repair.txt

# TIMING REPAIR
add_domain_hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/cts_check_placement.txt} message]} {
  fail "placement is not legal: $message"
}
connect_supplies
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
report_clock_trees cts_clock_trees.txt
report_timing_summary cts_timing_summary.txt
report_cell_area cts_cell_area.txt
report_checks -scene slow -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 \
  > $build_dir/reports/cts_setup_paths.txt
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_mode [scene_mode $scene]
  report_checks -scene $scene -path_delay min -group_path_count 3 -digits 3 > $build_dir/reports/cts_hold_paths_$scene.txt
}
set_mode func

write_checkpoint 8_cts
