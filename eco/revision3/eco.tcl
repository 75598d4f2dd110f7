source [file join [file dirname [info script]] .. .. flow common.tcl]

# REVISION 3 IN METAL
# Release 2.0's final database made into revision 3 by joining spare cells
# with wires and vias alone. Every cell, fill included, stays where it is;
# the nets whose pins change lose their wires and are routed again.

read_checkpoint start
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {inst x y} {
  lassign [center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  set cell [sta::db_inst_to_sta $inst]
  return [[$cell liberty_cell] is_buffer]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of [$iterm getInst]] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}

# The cell that drives a net, through buffers and hold delay cells
proc root_driver {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
  return NULL
}

# An ungated tree net reaches the clock multiplexer through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [expr {[$inst findITerm S] ne "NULL"}]
    }
    set net [pin_net $inst A]
  }
  return 0
}

# FREE SPARES
# A spare is free while each of its inputs is on a tie net; the nearest free
# one of a kind is taken
set spares {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend spares $inst
  }
}
set taken {}

proc is_free {inst} {
  if {$inst in $::taken} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && ![string match $::spare_prefix*_tie_*_net [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc take {kind x y} {
  set best NULL
  set best_distance Inf
  foreach inst $::spares {
    if {[regexp "^$::spare_prefix\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]] && [is_free $inst]} {
      set here [distance $inst $x $y]
      if {$here < $best_distance} {
        set best $inst
        set best_distance $here
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no free spare $kind"
  }
  lappend ::taken $best
  return $best
}

proc group_of {inst} {
  regexp "^$::spare_prefix\(\[0-9\]+\)_" [$inst getName] -> group
  return $group
}

# A tie-high net of the spare's own group with a load to spare
proc tie_high_of {inst} {
  set group [group_of $inst]
  for {set index 0} {$index < 8} {incr index} {
    set net [$::block findNet ${::spare_prefix}${group}_tie_high_${index}_net]
    if {$net ne "NULL" && [load_count $net] < $::tie_fanout} {
      return $net
    }
  }
  fail "no tie-high net with a free load in group $group"
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# NETS AND CELLS OF THE PLAN
# CTRL.WRITE_ENABLE: synthesis keeps its complement in a flop that resets to 0
set write_enable [find_instance {u_regs.ctl_write_enable$_DFFE_PP1P_}]
set write_enable_q [pin_net $write_enable Q]
set write_enable_next [pin_net $write_enable D]
set write_enable_scan {}
set write_enable_loads {}
foreach iterm [$write_enable_q getITerms] {
  if {![$iterm isInputSignal] || [master_of [$iterm getInst]] eq $antenna_diode} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend write_enable_scan $iterm
  } else {
    lappend write_enable_loads $iterm
  }
}
if {[llength $write_enable_scan] != 1 || [llength $write_enable_loads] == 0} {
  fail "CTRL's Q has [llength $write_enable_scan] scan loads and [llength $write_enable_loads] functional ones"
}
if {[load_count $write_enable_next] != 1} {
  fail "CTRL's next state [$write_enable_next getName] has other loads"
}

# Instance names keep the netlist's escaped brackets
# ID[0]: the read data flop takes 1 where word_held decodes to ID's address.
# The decode is the NAND3 of three NOR2 pairs over word_held[5:0].
proc decoded_bits {net} {
  set inst [root_driver $net]
  if {$inst eq "NULL" || ![string match sg13g2_nor2_* [master_of $inst]]} {
    return {}
  }
  set bits {}
  foreach pin {A B} {
    set source [root_driver [pin_net $inst $pin]]
    if {$source eq "NULL" || ![regexp {^u_regs\.word_held\\\[([0-9])\\\]} [$source getName] -> bit]} {
      return {}
    }
    lappend bits $bit
  }
  return [lsort $bits]
}

set id_decode {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_nand3_* [master_of $inst]]} {
    continue
  }
  set pairs [lsort [lmap pin {A B C} {decoded_bits [pin_net $inst $pin]}]]
  if {$pairs eq {{0 1} {2 3} {4 5}}} {
    lappend id_decode $inst
  }
}
if {[llength $id_decode] != 1} {
  fail "found [llength $id_decode] decodes of word_held to ID's address"
}
set id_select_n [pin_net [lindex $id_decode 0] Y]
set read_data_0 [find_instance {u_regs.reg_rdata\[0\]$_DFF_PP0_}]
set read_value_0 [pin_net $read_data_0 D]

# The cpu reset's scan bypass: the mux after the synchroniser's last stage
set last_stage [pin_net [find_instance {u_clock_reset.u_cpu_reset_cpu.stage\[2\]$_DFF_P_}] Q]
set bypass {}
foreach iterm [$last_stage getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [master_of [$iterm getInst]]]} {
    lappend bypass [$iterm getInst]
  }
}
if {[llength $bypass] != 1} {
  fail "found [llength $bypass] scan bypasses of the cpu reset"
}
set bypass [lindex $bypass 0]
set cpu_reset_pin [pin_net $bypass A1]
set scan_mode_net [pin_net $bypass S]

# Gate enables of FORMAT and BAND_SEQ: the in_reset input is the inverter of
# the cpu reset tree
set field_gates [list [find_instance u_regs.u_format_gate.u_gate] [find_instance u_regs.u_band_seq_gate.u_gate]]
set enable_pins {}
set in_reset {}
foreach gate $field_gates {
  set enable [root_driver [pin_net $gate GATE]]
  foreach iterm [$enable getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [root_driver [$iterm getNet]]
    if {$source ne "NULL" && [string match sg13g2_inv_* [master_of $source]]
        && [root_driver [pin_net $source A]] eq $bypass} {
      lappend enable_pins $iterm
      lappend in_reset [$iterm getNet]
    }
  }
}
set in_reset [lsort -unique $in_reset]
if {[llength $enable_pins] != 2 || [llength $in_reset] != 1} {
  fail "found [llength $enable_pins] in_reset inputs of the fields' gate enables on [llength $in_reset] nets"
}
set in_reset [lindex $in_reset 0]

set field_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.cfg_(format|band_seq)\\\[[0-9]+\\\]\$} [$inst getName]]} {
    lappend field_flops $inst
  }
}
if {[llength $field_flops] != 24} {
  fail "found [llength $field_flops] FORMAT and BAND_SEQ flops"
}

# START STATE
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [master_of $inst]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_route -start_incremental

# JOINS
# A pin leaves its net or tie and joins its new net; dont_touch comes off
# the cells and nets that change
set joins {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach item [list $inst $net $old] {
    if {$item ne "NULL"} {
      $item setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::joins [list $inst $pin $net [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block revision3_$name]
  if {$net eq "NULL"} {
    fail "net revision3_$name exists"
  }
  return $net
}

# Output pin of a spare onto a new net
proc drive {inst pin name} {
  set net [new_net $name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    fail "[$inst getName]/$pin is already driving [[$iterm getNet] getName]"
  }
  $inst setDoNotTouch 0
  $iterm connect $net
  lappend ::joins [list $inst $pin $net open]
  return $net
}

# CTRL RESET VALUE
# The flop now holds WRITE_ENABLE itself: an inverter on its next state, and
# one that gives its functional loads the complement they read before. The
# next flop's scan data input stays on Q.
lassign [center $write_enable] x y
set next_inverter [take inv $x $y]
set load_inverter [take inv $x $y]
join_pin $next_inverter A $write_enable_next
set next_net [drive $next_inverter Y write_enable_next]
join_pin $write_enable D $next_net
join_pin $load_inverter A $write_enable_q
set loads_net [drive $load_inverter Y write_enable_n]
foreach iterm $write_enable_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $loads_net
}

# ID 32'h4D465403
lassign [center $read_data_0] x y
set id_mux [take mux2 $x $y]
if {![string match $spare_prefix*_tie_high_*_net [[pin_net $id_mux A0] getName]]} {
  fail "[$id_mux getName]/A0 is not tied high"
}
join_pin $id_mux S $id_select_n
join_pin $id_mux A1 $read_value_0
set id_net [drive $id_mux X read_value_0]
join_pin $read_data_0 D $id_net

# FIELDS' RESET
# Two spare flops on an ungated cpu_clk leaf count the edges since the cpu
# reset asserted, held clear by in_reset while it is released; an inverter
# and the scan bypass mux give the fields' reset, buffered to the 24 flops
lassign [centroid $field_flops] x y
set first_delay [take flop $x $y]
lassign [center $first_delay] x y
set second_delay [take flop $x $y]

set leaf_nets {}
foreach pin [all_registers -clock cpu_clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [pin_net $inst CLK]
  if {$net ni $leaf_nets && [ungated $net]} {
    lappend leaf_nets $net
  }
}
set clock_net NULL
set clock_distance Inf
foreach net $leaf_nets {
  if {[load_count $net] > $tie_fanout - 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set here [distance [$iterm getInst] $x $y]
      if {$here < $clock_distance} {
        set clock_net $net
        set clock_distance $here
      }
    }
  }
}
if {$clock_net eq "NULL"} {
  fail "no ungated cpu_clk leaf with two free loads"
}

join_pin $first_delay CLK $clock_net
join_pin $second_delay CLK $clock_net
join_pin $first_delay RESET_B $in_reset
join_pin $second_delay RESET_B $in_reset
join_pin $first_delay D [tie_high_of $first_delay]
set first_net [drive $first_delay Q fields_delay_0]
join_pin $second_delay D $first_net
set second_net [drive $second_delay Q fields_delay_1]

set delay_inverter [take inv $x $y]
join_pin $delay_inverter A $second_net
set delay_n [drive $delay_inverter Y fields_delay_1_n]
set fields_mux [take mux2 $x $y]
join_pin $fields_mux S $scan_mode_net
join_pin $fields_mux A0 $delay_n
join_pin $fields_mux A1 $cpu_reset_pin
set fields_reset [drive $fields_mux X cpu_rst_n_fields]

# Four buffers of six flops each, in order of place along the rows
set ordered [lsort -command {apply {{a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}
}}} $field_flops]
for {set branch 0} {$branch < 4} {incr branch} {
  set flops [lrange $ordered [expr {$branch * 6}] [expr {$branch * 6 + 5}]]
  lassign [centroid $flops] bx by
  set buffer [take buffer $bx $by]
  join_pin $buffer A $fields_reset
  set branch_net [drive $buffer X cpu_rst_n_fields_$branch]
  foreach flop $flops {
    join_pin $flop RESET_B $branch_net
  }
}

# The gate enables take in_fields_reset in place of in_reset
lassign [centroid $field_gates] x y
set fields_inverter [take inv $x $y]
join_pin $fields_inverter A $fields_reset
set in_fields_reset [drive $fields_inverter Y in_fields_reset]
foreach iterm $enable_pins {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $in_fields_reset
}

# CHECKS BEFORE ROUTING
foreach iterm $write_enable_scan {
  if {[$iterm getNet] ne $write_enable_q} {
    fail "the scan data input after CTRL left its Q"
  }
}
set touched {}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    lappend touched $net
    if {[load_count $net] > $tie_fanout} {
      fail "[$net getName] has [load_count $net] loads"
    }
  }
}

# ROUTE
# Wires of every net whose pins changed come off, then the router takes the
# touched nets alone
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/reports/revision3_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $build_dir/reports/revision3_antennas.txt
set antennas [ant::antenna_violation_count]

# Nothing placed may have changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]
      || [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [master_of $inst]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
  fail "the ECO changed placed cells: [lrange $moved 0 4]"
}

# REPORTS
# Each joined pin with the farthest other pin of its net, as finally joined
set lines {}
foreach join $joins {
  lassign $join inst pin net old
  lassign [center $inst] x y
  set reach 0.0
  foreach other [$net getITerms] {
    if {[$other getInst] ne $inst} {
      set reach [expr {max($reach, [distance [$other getInst] $x $y])}]
    }
  }
  lappend lines [join [list [$inst getName] [master_of $inst] $pin [$net getName] $old [format %.1f $reach]] \t]
}
write_report revision3_joins.tsv "instance\tmaster\tpin\tnet\tfrom\treach_um\n[join $lines \n]\n"
set lines [list "spares_used [llength $taken]: [join [lmap inst $taken {$inst getName}] { }]"]
lappend lines [format "clock_leaf %s %.1f um" [$clock_net getName] $clock_distance]
lappend lines "nets_rerouted [llength $touched]: [join [lmap net $touched {$net getName}] { }]"
lappend lines "cells_added 0" "cells_moved 0"
lappend lines "router_violations $violations" "antenna_nets $antennas"
write_report revision3_summary.txt "[join $lines \n]\n"
if {$violations > 0} {
  fail "the router left $violations violations"
}

write_checkpoint 11_eco
