source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow reports.tcl]
source [file join [file dirname [info script]] procs.tcl]

# RECORD-CUT ECO
# Release 1.3.1's final database made into the ECO revision: the new
# registers and their cones from the patched RTL's netlist, the register
# file's read data, interrupt and status gate widened by hand, every new
# cell in fill sites beside the logic it joins. No start cell moves or goes;
# only the fill where a new cell lands comes out, and the rest of its gap is
# filled again. Only the touched nets are routed again.

set start_db $::env(ECO_START)
set cones_file $::env(ECO_CONES)
set chains_in $::env(ECO_CHAINS)
set repair_corners_eco $repair_corners

define_corners {*}$repair_corners_eco
foreach corner $repair_corners_eco {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::session_corners $repair_corners_eco
read_db $start_db
set ::clock_tree_built 1
set ::port_margin_applied 1
read_mode_constraints
add_domain_hold_margin
set_extraction_rules_file $extraction_rules
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $cones_file

# START STATE
# Every start cell with its place, and every net's pins, to count what the
# ECO adds and which nets it touches
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]
global_route -start_incremental

# Nets of the patched netlist: new ones get the prefix, the rest are found
# in the start database by what drives them there
set net_map [dict create]
dict for {net anchor} $eco_anchors {
  lassign $anchor kind what
  switch $kind {
    new {
      dict set net_map $net [new_net $eco_prefix$net]
    }
    register {
      lassign $what name pin
      dict set net_map $net [pin_net [find_inst $name] $pin]
    }
    port {
      dict set net_map $net [port_net $what]
    }
    constant {
      dict set net_map $net [list constant $what]
    }
    default {
      fail "unknown cone input $kind for $net"
    }
  }
}
# Register outputs that no cone reads
foreach entry $eco_registers {
  lassign $entry name master pins
  dict for {pin net} $pins {
    if {$pin eq "Q" && ![dict exists $net_map $net]} {
      dict set net_map $net [new_net $eco_prefix$net]
    }
  }
}

# Instances: registers under their own names as scan flops, cone cells
# under the prefix. Clock, reset and scan pins are joined later.
set late_pins {CLK RESET_B SET_B}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![dict exists $scan_master $master]} {
    fail "$name: no scan flop for $master"
  }
  set inst [new_inst $name [dict get $scan_master $master]]
  lappend new_registers $inst
  dict for {pin net} $pins {
    if {$pin ni $late_pins} {
      connect $inst $pin [dict get $net_map $net]
    }
  }
}
set constant_pins {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [new_inst $eco_prefix$name $master]
  dict for {pin net} $pins {
    set target [dict get $net_map $net]
    if {[lindex $target 0] eq "constant"} {
      lappend constant_pins [list $inst $pin [lindex $target 1]]
    } else {
      connect $inst $pin $target
    }
  }
}

# HAND EDITS
# The three changed registers of the register file keep their cones: a new
# term is ORed in front of each.
proc q_net {name} {
  return [pin_net [find_inst $name] Q]
}

proc edit_cell {name master connections} {
  set inst [new_inst $::eco_prefix$name $master]
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  return $inst
}

# Insert a cell between a pin and its net: the old net goes to old_pin
proc insert_before {pin_inst pin name master old_pin other_pins} {
  set old [pin_net $pin_inst $pin]
  set out [new_net $::eco_prefix${name}_out]
  set inst [edit_cell $name $master [concat [list $old_pin $old] $other_pins]]
  connect $inst X $out
  connect $pin_inst $pin $out
  return $inst
}

foreach bit {0 1 2 3 4 5} {
  set word($bit) [q_net "u_regs.word_held\[$bit\]\$_DFF_PP0_"]
}
# CNT_RECORD_CUT is word 0x12 and ID word 0x00
set upper_zero [new_net ${eco_prefix}word_upper_zero_net]
edit_cell word_upper_zero sg13g2_nor4_1 [list A $word(5) B $word(3) C $word(2) D $word(0) Y $upper_zero]
set select_count {}
foreach half {low high} {
  set select [new_net ${eco_prefix}select_count_${half}_net]
  edit_cell select_count_$half sg13g2_and3_1 [list A $upper_zero B $word(4) C $word(1) X $select]
  lappend select_count $select
}
set lower_zero [new_net ${eco_prefix}word_lower_zero_net]
edit_cell word_lower_zero sg13g2_nor2_1 [list A $word(4) B $word(1) Y $lower_zero]
set select_id [new_net ${eco_prefix}select_id_net]
edit_cell select_id sg13g2_and2_1 [list A $upper_zero B $lower_zero X $select_id]

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst "u_regs.reg_rdata\[$bit\]\$_DFF_PP0_"]
  set count [dict get $net_map "u_checker.cnt_record_cut\[$bit\]"]
  set select [lindex $select_count [expr {$bit / 8}]]
  insert_before $flop D read_count_$bit sg13g2_a21o_1 B1 [list A1 $select A2 $count]
  if {$bit == 0} {
    insert_before $flop D read_revision sg13g2_or2_1 A [list B $select_id]
  }
}

# IRQ_STATUS (word 0x03) and IRQ_ENABLE (word 0x04) read bit 8
set high_zero_status [new_net ${eco_prefix}word_high_zero_status_net]
edit_cell word_high_zero_status sg13g2_nor4_1 [list A $word(5) B $word(4) C $word(3) D $word(2) Y $high_zero_status]
set select_status [new_net ${eco_prefix}select_irq_status_net]
edit_cell select_irq_status sg13g2_and3_1 [list A $high_zero_status B $word(1) C $word(0) X $select_status]
set high_zero_enable [new_net ${eco_prefix}word_high_zero_enable_net]
edit_cell word_high_zero_enable sg13g2_nor4_1 [list A $word(5) B $word(4) C $word(3) D $word(1) Y $high_zero_enable]
set enable_upper [new_net ${eco_prefix}word_enable_upper_net]
edit_cell word_enable_upper sg13g2_and2_1 [list A $high_zero_enable B $word(2) X $enable_upper]
set select_enable [new_net ${eco_prefix}select_irq_enable_net]
edit_cell select_irq_enable sg13g2_nor2b_1 [list A $word(0) B_N $enable_upper Y $select_enable]
set flop [find_inst "u_regs.reg_rdata\[8\]\$_DFF_PP0_"]
insert_before $flop D read_irq_status_8 sg13g2_a21o_1 B1 [list A1 $select_status A2 [dict get $net_map "u_regs.irq_status\[8\]"]]
insert_before $flop D read_irq_enable_8 sg13g2_a21o_1 B1 [list A1 $select_enable A2 [dict get $net_map "u_regs.irq_enable\[8\]"]]

# reg_irq also rises for RECORD_CUT when enabled
set irq_flop [find_inst "u_regs.reg_irq\$_DFF_PP0_"]
insert_before $irq_flop D irq_record_cut sg13g2_a21o_1 B1 \
  [list A1 [dict get $net_map "u_regs.irq_status\[8\]"] A2 [dict get $net_map "u_regs.irq_enable\[8\]"]]

# IRQ_STATUS's gate also opens on the new event
set event [new_net ${eco_prefix}event_record_cut_net]
set toggled [new_net ${eco_prefix}toggle_record_cut_net]
edit_cell toggle_record_cut sg13g2_xor2_1 [list A [dict get $net_map "u_checker.ev_record_cut"] \
  B [dict get $net_map "u_regs.toggles_previous\[8\]"] X $toggled]
edit_cell event_record_cut sg13g2_and2_1 [list A [q_net "u_regs.events_armed\$_DFF_PP0_"] B $toggled X $event]
insert_before [find_inst "u_regs.u_irq_status_gate.u_gate"] GATE irq_status_open sg13g2_or2_1 A [list B $event]

# PLACES
# Each new cell starts at the mean of the start cells on its nets and is
# then drawn to the new cells it shares nets with
set start_names [dict keys $start_cells]
proc fixed_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [dict exists $::start_cells [$other_inst getName]] && [$other_inst isPlaced]} {
        lappend points [center $other_inst]
      }
    }
  }
  return $points
}
# A new register is also drawn to the registers that share its clock net in
# the patched netlist, where they are few enough to stand together
set sibling_limit 32
proc sibling_points {inst} {
  set points {}
  foreach entry $::eco_registers {
    lassign $entry name master pins
    if {[db_name $name] ne [$inst getName] || ![dict exists $::eco_shared [dict get $pins CLK]]} {
      continue
    }
    set shared [lindex [dict get $::eco_shared [dict get $pins CLK]] 2]
    if {[llength $shared] <= $::sibling_limit} {
      foreach item $shared {
        lappend points [center [find_inst [lindex $item 0]]]
      }
    }
  }
  return $points
}
set place [dict create]
set fixed [dict create]
foreach inst $added {
  set points [concat [fixed_points $inst] [sibling_points $inst]]
  dict set fixed [$inst getName] $points
  if {[llength $points] > 0} {
    dict set place [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
}
set all_fixed {}
dict for {name points} $fixed {
  lappend all_fixed {*}$points
}
set mean [list [expr {[tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 0}]] / [llength $all_fixed]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all_fixed {lindex $p 1}]] / [llength $all_fixed]}]]
foreach inst $added {
  if {![dict exists $place [$inst getName]]} {
    dict set place [$inst getName] $mean
  }
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $added {
    set points [dict get $fixed [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $place $other_name]} {
          lappend points [dict get $place $other_name]
        }
      }
    }
    dict set next [$inst getName] [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set place $next
}

# Items {object x y} split into groups of at most size, halving along the
# longer side of their box
proc cluster_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [cluster_by_place [lrange $sorted $half end] $size]]
}

# CLOCK GATE COPIES
# The new gate clocks 17 registers, more than the fanout limit. Copies of
# it (cloned gates) each clock at most gate_fanout of them, grouped by place
# after the registers are drawn together, and each sits at the middle of
# its group with its clock pin on a leaf of core_clk's tree: its registers
# are then clocked a gate's delay after the leaf, as the tree's other gated
# registers are within the tree's spread.
set gate_fanout 6
set gate_groups [dict create]
foreach entry $eco_gates {
  lassign $entry name master pins
  set loads {}
  foreach register_entry $eco_registers {
    lassign $register_entry register_name register_master register_pins
    if {[dict get $register_pins CLK] eq [dict get $pins GCLK]} {
      set inst [find_inst $register_name]
      lappend loads [list $inst {*}[dict get $place [$inst getName]]]
    }
  }
  # the gate's registers stand together: one far from their median joins it
  set median_x [lindex [lsort -real [lmap load $loads {lindex $load 1}]] [expr {[llength $loads] / 2}]]
  set median_y [lindex [lsort -real [lmap load $loads {lindex $load 2}]] [expr {[llength $loads] / 2}]]
  set loads [lmap load $loads {
    lassign $load inst x y
    if {abs($x - $median_x) + abs($y - $median_y) > 50.0 * $units} {
      set x $median_x
      set y $median_y
      dict set place [$inst getName] [list $x $y]
    }
    list $inst $x $y
  }]
  set clone 0
  foreach members [cluster_by_place $loads $gate_fanout] {
    set gate [new_inst [expr {$clone == 0 ? $name : "${name}_clone$clone"}] $master]
    set gate_name [$gate getName]
    set gclk [new_net ${eco_prefix}[string map {. _} $gate_name]_gclk]
    connect $gate GCLK $gclk
    connect $gate GATE [dict get $net_map [dict get $pins GATE]]
    foreach member $members {
      connect [lindex $member 0] CLK $gclk
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    dict set place $gate_name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set gate_groups $gate_name [list $gate [dict get $pins CLK]]
    incr clone
  }
}

# NETS OF THE TREES
# A clock, reset or scan-enable pin joins the nearest net of the start
# database that serves the same pin of a register sharing its net in the
# patched netlist, and that still has room under the fanout limit
set fanout_limit 8
set joined {}
# Distance from a place to the nearest cell on a net: the wire that a new
# load adds
proc net_distance {net x y} {
  set nearest Inf
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] pin_x pin_y
    set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $nearest
}

proc join_nearest {inst pin candidates} {
  lassign [dict get $::place [$inst getName]] x y
  set best ""
  set best_distance Inf
  foreach net $candidates {
    if {[load_count $net] >= $::fanout_limit} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    # a level up the tree: the nets into the buffers that drive these
    set upper {}
    foreach net $candidates {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [pin_net [$driver getInst] A]
        if {$input ni $upper} {
          lappend upper $input
        }
      }
    }
    if {[llength $upper] == 0} {
      fail "[$inst getName]/$pin: no net of [llength $candidates] with room under the fanout limit"
    }
    return [join_nearest $inst $pin $upper]
  }
  connect $inst $pin $best
  lappend ::joined [list [$inst getName] $pin [$best getName] [load_count $best] [expr {$best_distance / $::units}]]
}

# The nets one level up a tree: into the buffers that drive these
proc upper_nets {nets} {
  set upper {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [pin_net [$driver getInst] A]
      if {$input ni $upper} {
        lappend upper $input
      }
    }
  }
  return $upper
}

# A register's clock: a leaf of its kin with room within reach; failing that,
# a leaf buffer of its own beside it, on the nearest net one level up with
# room, so that it is clocked through as many buffers as its neighbours
proc join_clock {inst name net_name} {
  lassign [dict get $::place [$inst getName]] x y
  foreach net [kin_first $name $net_name] {
    if {[load_count $net] < $::fanout_limit && [net_distance $net $x $y] <= $::kin_reach * $::units} {
      return [join_nearest $inst CLK [kin_first $name $net_name]]
    }
  }
  set leaves [shared_nets $net_name]
  set buffer [new_inst ${::eco_prefix}clock_leaf_[llength $::added] $::tree_balance_buffer]
  set leaf_net [new_net ${::eco_prefix}[$buffer getName]_net]
  connect $buffer X $leaf_net
  connect $inst CLK $leaf_net
  dict set ::place [$buffer getName] [list $x $y]
  join_nearest $buffer A [upper_nets $leaves]
}

proc shared_nets {net_name} {
  lassign [dict get $::eco_shared $net_name] kind pin shared
  set nets {}
  foreach item $shared {
    lassign $item name shared_pin
    set net [pin_net [find_inst $name] $shared_pin]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# On a tree with many leaves, a register joins a leaf of its kin where one
# has room nearby: registers of its unit whose names begin as its own does
# (u_ebr.captured_error with u_ebr.captured_data), which the tree clocks
# alike. Leaves of other kin, such as a bank's early taps, follow.
set kin_reach 150.0
proc kin_first {name net_name} {
  regexp {^(.*\.[a-z]+_)} $name -> stem
  set all [shared_nets $net_name]
  if {![info exists stem]} {
    return $all
  }
  lassign [dict get $::place [db_name $name]] x y
  set kin {}
  foreach item [lindex [dict get $::eco_shared $net_name] 2] {
    lassign $item shared_name shared_pin
    if {[string first $stem $shared_name] == 0} {
      set net [pin_net [find_inst $shared_name] $shared_pin]
      if {$net ni $kin && [load_count $net] < $::fanout_limit
          && [net_distance $net $x $y] <= $::kin_reach * $::units} {
        lappend kin $net
      }
    }
  }
  return [expr {[llength $kin] > 0 ? $kin : $all}]
}

# Tie cells of the start database by their value
set tie_nets {1 {} 0 {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_tiehi"} {
    dict lappend tie_nets 1 [pin_net $inst L_HI]
  } elseif {$master eq "sg13g2_tielo"} {
    dict lappend tie_nets 0 [pin_net $inst L_LO]
  }
}

proc join_constant {inst pin value} {
  lassign [dict get $::place [$inst getName]] x y
  set best ""
  set best_distance Inf
  foreach net [dict get $::tie_nets $value] {
    if {[load_count $net] >= $::tie_fanout} {
      continue
    }
    lassign [net_center $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::tie_gap * $::units} {
    set tie [new_inst ${::eco_prefix}tie_[llength $::added] [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set best [new_net ${::eco_prefix}[$tie getName]_net]
    connect $tie [expr {$value ? "L_HI" : "L_LO"}] $best
    dict set ::place [$tie getName] [list $x $y]
    dict lappend ::tie_nets $value $best
  }
  connect $inst $pin $best
}

foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [find_inst $name]
  foreach pin $late_pins {
    if {![dict exists $pins $pin]} {
      continue
    }
    set net [dict get $pins $pin]
    if {$pin eq "CLK" && [[$inst findITerm CLK] getNet] ne "NULL"} {
      continue
    }
    set shared [dict get $eco_shared $net]
    if {[lindex $shared 0] eq "constant"} {
      join_constant $inst $pin [lindex $shared 1]
    } elseif {$pin eq "CLK"} {
      join_clock $inst $name $net
    } else {
      join_nearest $inst $pin [shared_nets $net]
    }
  }
}
dict for {gate_name item} $gate_groups {
  lassign $item gate clock_net
  join_nearest $gate CLK [shared_nets $clock_net]
}
foreach item $constant_pins {
  lassign $item inst pin value
  join_constant $inst $pin $value
}

# Scan enable: the nets of the start database's scan flops and gates
set enable_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $enable_nets} {
      lappend enable_nets [[$iterm getNet] getName]
    }
  }
}
set enable_nets [lmap name $enable_nets {$block findNet $name}]
# and the nets above them in the enable tree, up to the port
set level $enable_nets
while {[llength $level] > 0} {
  set upper {}
  foreach net $level {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set input [pin_net [$driver getInst] A]
      if {$input ni $enable_nets && $input ni $upper} {
        lappend upper $input
      }
    }
  }
  lappend enable_nets {*}$upper
  set level $upper
}
# The enable tree has no room near the new cells, so they take enable
# buffers of their own, at most the tree's fanout each, grouped by place;
# each buffer joins the nearest net of the tree that has room
set enable_loads {}
foreach inst [concat $new_registers [dict values [dict map {name item} $gate_groups {lindex $item 0}]]] {
  lappend enable_loads [list $inst {*}[dict get $place [$inst getName]]]
}
set enable_groups {}
foreach group [cluster_by_place $enable_loads $scan_enable_fanout] {
  set buffer [new_inst ${eco_prefix}scan_enable_[llength $enable_groups] $scan_enable_buffer]
  set output [new_net ${eco_prefix}scan_enable_[llength $enable_groups]_net]
  connect $buffer X $output
  set xs {}
  set ys {}
  foreach item $group {
    lassign $item inst x y
    connect $inst SCE $output
    lappend xs $x
    lappend ys $y
  }
  dict set place [$buffer getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  join_nearest $buffer A $enable_nets
  lappend enable_groups $buffer
}

# SCAN CHAINS
# Each new flop follows the nearest flop of a chain of its clock
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "chain *" $line]} {
      lappend chains [list [lrange $line 1 end] {}]
    } elseif {[string trim $line] ne ""} {
      set name [string trim $line]
      lset chains end 1 [concat [lindex $chains end 1] [list $name]]
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $chains_in]
set chain_of [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  foreach name [lindex $chains $index 1] {
    dict set chain_of $name $index
  }
}
proc register_chain {inst} {
  # The chain of a register that shares the new flop's clock net in the patched netlist
  foreach entry $::eco_registers {
    lassign $entry name master pins
    if {[db_name $name] eq [$inst getName]} {
      set net [dict get $pins CLK]
      if {![dict exists $::eco_shared $net]} {
        set net [dict get [lindex [lsearch -inline -index 0 $::eco_gates *] 2] CLK]
      }
      foreach item [lindex [dict get $::eco_shared $net] 2] {
        set shared [db_name [lindex $item 0]]
        if {[dict exists $::chain_of $shared]} {
          return [lindex [lindex $::chains [dict get $::chain_of $shared]] 0 1]
        }
      }
    }
  }
  fail "[$inst getName]: no chain clock found"
}
# A chain takes at most its clock's share of the new flops beyond the
# longest chain of that clock, so that the shift stays as short as it can
set new_by_clock [dict create]
foreach inst $new_registers {
  dict incr new_by_clock [register_chain $inst]
}
set chain_cap [dict create]
dict for {clock count} $new_by_clock {
  set longest 0
  set number 0
  foreach chain $chains {
    if {[lindex $chain 0 1] eq $clock} {
      set longest [expr {max($longest, [llength [lindex $chain 1]])}]
      incr number
    }
  }
  dict set chain_cap $clock [expr {$longest + ($count + $number - 1) / $number}]
}
set chain_report {}
file mkdir $build_dir/record_cut
foreach inst $new_registers {
  set clock [register_chain $inst]
  lassign [dict get $place [$inst getName]] x y
  set best ""
  set best_distance Inf
  for {set index 0} {$index < [llength $chains]} {incr index} {
    lassign [lindex $chains $index] header members
    if {[lindex $header 1] ne $clock || [llength $members] >= [dict get $chain_cap $clock]} {
      continue
    }
    # never after the last flop, which drives the scan-out port
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member [lindex $members $position]
      # a synchroniser's stage keeps its one load
      if {[string match *.stage* $member]} {
        continue
      }
      if {[dict exists $place $member]} {
        lassign [dict get $place $member] member_x member_y
      } else {
        lassign [center [find_inst $member]] member_x member_y
      }
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  lassign $best index position
  set members [lindex $chains $index 1]
  set next [find_inst [lindex $members [expr {$position + 1}]]]
  connect $inst SCD [pin_net $next SCD]
  set q [pin_net $inst Q]
  connect $next SCD $q
  lset chains $index 1 [linsert $members [expr {$position + 1}] [$inst getName]]
  lappend chain_report "[$inst getName] chain $index after [lindex $members $position] ([format %.1f [expr {$best_distance / $units}]] um)"
}
set handle [open $build_dir/scan_chains.txt w]
foreach chain $chains {
  lassign $chain header members
  puts $handle "chain [join $header]"
  foreach member $members {
    puts $handle "  $member"
  }
}
close $handle

# LEGAL PLACES
# A new cell goes into the fill nearest its place: the fill under it comes
# out, and the gaps are filled again at the end
read_free_sites
foreach inst $added {
  legalize $inst
}
connect_supplies

set rerouted [route_touched $pins_before]
set lines [list "nets_rerouted [llength $rerouted]" "router_violations [detailed_route_num_drvs]"]

# STATE FOR THE TIMING SESSION
# The constraints name the new registers only in a session that reads them
# after the edit, so timing and repair run in a session of their own
set handle [open $build_dir/record_cut/state.tcl w]
foreach name {start_cells rerouted lines joined chain_report moves removed_fill} {
  puts $handle [list set $name [set $name]]
}
puts $handle [list set chain_lengths [lmap chain $chains {list [lindex $chain 0 1] [llength [lindex $chain 1]]}]]
close $handle
write_db $build_dir/record_cut/edited.odb
