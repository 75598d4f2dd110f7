source [file join [file dirname [info script]] .. .. flow common.tcl]

# SPARE DRY RUN
# A scratch copy of the final layout in which one spare flop and three
# spare gates of a group are joined by metal alone: the flop to a leaf net
# of core_clk's tree, a core reset net and a net of the scan enable tree,
# the gates to logic nets around the group and to the flop. No cell is
# added, moved or removed, so the base layers stay as they are. Only the
# touched nets are routed again.

set group [format %02d $::env(DRY_GROUP)]
read_checkpoint start
set ::clock_tree_built 1
read_constraints $sdc_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout $tie_fanout

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc spare {kind index} {
  set inst [$::block findInst [format "%s%s_%s_%d" $::spare_prefix $::group $kind $index]]
  if {$inst eq "NULL"} {
    fail "no spare $kind $index in group $::group"
  }
  return $inst
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} {
      incr count
    }
  }
  return $count
}

# Nearest of the nets to a point, among those with a free load
proc nearest {nets x y} {
  set best ""
  set best_distance Inf
  foreach net [lsort -unique $nets] {
    if {[load_count $net] >= $::fanout} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no net with a free load"
  }
  return [list $best $best_distance]
}

proc is_buffer {inst} {
  set cell [sta::db_inst_to_sta $inst]
  return [[$cell liberty_cell] is_buffer]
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
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set flop [spare flop 0]
lassign [center $flop] x y

# NETS TO JOIN
# Leaf nets of core_clk's tree with no clock gate above them
set leaf_nets {}
set reset_nets {}
set logic_nets {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[ungated $net]} {
    lappend leaf_nets $net
  }
  # A reset net comes from the synchroniser through buffers; a tie is none
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set driver [[$reset getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend reset_nets [$reset getNet]
    }
  }
  # Register outputs serve as the logic nets
  set output [$inst findITerm Q]
  if {[$output getNet] ne "NULL"} {
    lappend logic_nets [$output getNet]
  }
}
set enable_nets {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match scan_enable_buffer_* [$inst getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
lassign [nearest $leaf_nets $x $y] clock_net clock_distance
lassign [nearest $reset_nets $x $y] reset_net reset_distance
lassign [nearest $enable_nets $x $y] enable_net enable_distance
set logic_choice {}
foreach net [lsort -unique $logic_nets] {
  if {[load_count $net] < $fanout} {
    set best Inf
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    lappend logic_choice [list $net $best]
  }
}
set logic_choice [lrange [lsort -real -index 1 $logic_choice] 0 2]

# START STATE
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# LAYERS
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_route -start_incremental

# JOINS
# Tie and dont_touch marks come off the pins and nets that change; a pin
# leaves its tie and joins its new net
set joined {}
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
  lappend ::joined [format "%-24s %-8s %-40s from %s" [$inst getName] $pin [$net getName] \
    [expr {$old eq "NULL" ? "open" : [$old getName]}]]
}

proc new_net {name} {
  return [odb::dbNet_create $::block $::spare_prefix${::group}_dry_run_$name]
}

set nand [spare nand2 0]
set inverter [spare inv 0]
set xnor [spare xnor2 0]
join_pin $flop CLK $clock_net
join_pin $flop RESET_B $reset_net
join_pin $flop SCE $enable_net
join_pin $nand A [lindex $logic_choice 0 0]
join_pin $nand B [lindex $logic_choice 1 0]
set data_net [new_net data]
[$nand findITerm Y] connect $data_net
join_pin $flop D $data_net
set state_net [new_net state]
[$flop findITerm Q] connect $state_net
join_pin $inverter A $state_net
set inverted_net [new_net inverted]
[$inverter findITerm Y] connect $inverted_net
join_pin $xnor A $inverted_net
join_pin $xnor B [lindex $logic_choice 2 0]

# ROUTE
# Wires of every net whose pins changed come off, then the router takes
# the touched nets alone
set touched {}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched [$net getName]
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/reports/dry_run_drc.rpt \
  -verbose 1
set violations [detailed_route_num_drvs]

# Nothing placed may have changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]
      || [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0 || [dict size $start_places] != [llength [$block getInsts]]} {
  fail "the dry run changed placed cells: [lrange $moved 0 4]"
}

set lines [list [format "group %s, spare flop at (%.1f, %.1f)" $group $x $y]]
lappend lines [format "leaf clock net %s, %.1f um away" [$clock_net getName] $clock_distance]
lappend lines [format "reset net %s, %.1f um away" [$reset_net getName] $reset_distance]
lappend lines [format "scan enable net %s, %.1f um away" [$enable_net getName] $enable_distance]
foreach choice $logic_choice {
  lappend lines [format "logic net %s, %.1f um away" [[lindex $choice 0] getName] [lindex $choice 1]]
}
lappend lines "joins:" {*}$joined
lappend lines "nets routed again [llength $touched]: [join $touched { }]"
lappend lines "cells added, moved or removed 0"
lappend lines "router_violations $violations"
write_report dry_run.txt "[join $lines \n]\n"
if {$violations > 0} {
  fail "the router left $violations violations"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
