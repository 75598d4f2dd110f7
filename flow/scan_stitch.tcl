source [file join [file dirname [info script]] common.tcl]

read_checkpoint 4_spare_cells
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# Items are {object x y}. Rows of about the given height alternate in
# direction, and an even number of rows brings the order back to the west.
proc serpentine_objects {items row_height} {
  set low [lindex [lsort -real -index 2 $items] 0 2]
  set high [lindex [lsort -real -index 2 $items] end 2]
  set count [expr {max(2, 2 * round(($high - $low) / $row_height / 2.0))}]
  set pitch [expr {max(1e-3, ($high - $low) / $count)}]
  set keyed {}
  foreach item $items {
    set row [expr {min($count - 1, int(([lindex $item 2] - $low) / $pitch))}]
    set x [lindex $item 1]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] [lindex $item 0]]
  }
  # lsort is stable, so rows keep the order in x
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Items are {object x y}, split by place into compact groups of at most
# size: halves along the longer side of their box, the first half taking
# whole groups. Where a gap is given, items further apart than that along x
# or y never share a group.
proc largest_gap {items} {
  set widest {0.0 1 0.0}
  foreach axis {1 2} {
    set values [lsort -real [lmap item $items {lindex $item $axis}]]
    for {set index 1} {$index < [llength $values]} {incr index} {
      set low [lindex $values [expr {$index - 1}]]
      set high [lindex $values $index]
      if {$high - $low > [lindex $widest 0]} {
        set widest [list [expr {$high - $low}] $axis [expr {($low + $high) / 2.0}]]
      }
    }
  }
  return $widest
}

proc cluster_objects {items size {gap 0.0}} {
  if {$gap > 0.0 && [llength $items] > 1} {
    lassign [largest_gap $items] width axis middle
    if {$width > $gap} {
      set low {}
      set high {}
      foreach item $items {
        if {[lindex $item $axis] < $middle} {
          lappend low $item
        } else {
          lappend high $item
        }
      }
      return [concat [cluster_objects $low $size $gap] [cluster_objects $high $size $gap]]
    }
  }
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  # The first half takes whole groups, so that groups fill up
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set split [expr {(($groups + 1) / 2) * $size}]
  return [concat [cluster_objects [lrange $sorted 0 [expr {$split - 1}]] $size $gap] \
    [cluster_objects [lrange $sorted $split end] $size $gap]]
}

# DOMAINS
# Each scan flop belongs to exactly one functional clock of the chains.
# Spare flops take no clock and join no chain.
set scan_masters [dict values $scan_swap_map]
set domain_of [dict create]
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {[dict exists $domain_of [$inst getName]]} {
      fail "[$inst getName] is clocked by [dict get $domain_of [$inst getName]] and $clock"
    }
    dict set domain_of [$inst getName] $clock
  }
}
# Flops whose clear is held in shift mode keep their own value there and join no chain
set unchained {}
foreach name [dict keys $domain_of] {
  if {[string map {\\ {}} $name] in $scan_chain_exclude} {
    dict unset domain_of $name
    lappend unchained $name
  }
}
if {[llength $unchained] != [llength $scan_chain_exclude]} {
  fail "flops kept off the chains: [llength $unchained] found for [llength $scan_chain_exclude] names"
}
set unassigned {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst getName] in $unchained} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    if {[dict exists $domain_of [$inst getName]]} {
      fail "spare [$inst getName] is clocked by [dict get $domain_of [$inst getName]]"
    }
    if {[[$inst getMaster] getName] in $scan_masters} {
      incr spare_flops
    }
  } elseif {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain_of [$inst getName]]} {
    lappend unassigned [$inst getName]
  }
}
if {[llength $unassigned] > 0} {
  fail "scan flops on no chain clock: [lrange $unassigned 0 9]"
}

# SYNCHRONISER FIRST STAGES
# A flop whose data input comes, through buffers only, from an input port or
# from a flop of another clock is the first stage of a synchroniser.
proc net_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
          return [list port [$term getName]]
        }
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [list cell [$inst getName]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none {}}
}

set first_stages {}
dict for {name clock} $domain_of {
  set source [net_source [[[$block findInst $name] findITerm D] getNet]]
  if {[lindex $source 0] eq "port"} {
    lappend first_stages $name
  } elseif {[lindex $source 0] eq "cell" && [dict exists $domain_of [lindex $source 1]]} {
    if {[dict get $domain_of [lindex $source 1]] ne $clock} {
      lappend first_stages $name
    }
  }
}

# A register has a reset when its reset pin is not tied off
proc has_reset {name} {
  set iterm [[$::block findInst $name] findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  lassign [net_source [$iterm getNet]] kind source
  if {$kind eq "cell"} {
    return [expr {![string match sg13g2_tie* [[[$::block findInst $source] getMaster] getName]]}]
  }
  return [expr {$kind eq "port"}]
}

# A register behind a clock gate keeps whatever it last loaded, data read
# from an unwritten SRAM word among it
proc gate_of {name} {
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::clock_gate_cell} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc behind_gate {name} {
  return [expr {[gate_of $name] ne ""}]
}

# CLOCK GROUPS
# Each gate clocks its registers through a subtree of its own, whose
# insertion delay differs from its neighbours' by up to a few hundred ps at
# the fast corner. A scan hop between two subtrees sees that difference as
# skew, and such hops took nearly all the hold cells ahead of scan inputs.
# The registers of one gate therefore form one group, and the free
# registers of a clock form groups of their own by place.
proc clock_groups {items} {
  set gated [dict create]
  set free {}
  foreach item $items {
    set gate [gate_of [lindex $item 0]]
    if {$gate eq ""} {
      lappend free $item
    } else {
      dict lappend gated $gate $item
    }
  }
  set groups [dict values $gated]
  if {[llength $free] > 0} {
    lappend groups {*}[cluster_objects $free $::scan_free_group_size $::scan_free_group_gap]
  }
  return $groups
}

proc centroid {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Within a group each step goes to the nearest register not yet taken,
# starting from the one nearest the end of the chain so far
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] name item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] name x y
    lappend order $name
    set items [lreplace $items $best $best]
  }
  return $order
}

# Registers of a band, in height order, that a chain may end on
proc tail_candidates {entries} {
  set found {}
  foreach entry $entries {
    set name [lindex $entry 1]
    if {$name ni $::first_stages && [has_reset $name] && ![behind_gate $name]} {
      lappend found $entry
    }
  }
  return $found
}

# CHAINS
# The chains of one clock share its flops in bands of equal count by height,
# matched in height order to their scan inputs on the west edge. Groups are
# ranked by the height of their centre, so a band boundary splits at most
# one group. In each band the groups follow each other in rows that run east
# and back west, and the registers of a group are consecutive.
set chains [dict create]
set group_hops [dict create]
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  set indexes [dict keys [dict filter $scan_chain_clocks value $clock]]
  set items {}
  dict for {name domain} $domain_of {
    if {$domain eq $clock} {
      lappend items [list $name {*}[center [$block findInst $name]]]
    }
  }
  set ranked {}
  set group_index 0
  foreach group [clock_groups $items] {
    lassign [centroid $group] x y
    lappend ranked [list $group_index $x $y [lsort -real -index 2 $group]]
    incr group_index
  }
  set flat {}
  foreach entry [lsort -real -index 2 [lsort -real -index 1 $ranked]] {
    foreach item [lindex $entry 3] {
      lappend flat [list [lindex $entry 0] {*}$item]
    }
  }
  set pins {}
  foreach index $indexes {
    set term [$block findBTerm "$scan_in_port\[$index\]"]
    lappend pins [list $index [[$term getBBox] yMin]]
  }
  set ordered_indexes [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
  set count [llength $indexes]
  set total [llength $flat]
  set bands {}
  for {set part 0} {$part < $count} {incr part} {
    set from [expr {$part * $total / $count}]
    set to [expr {($part + 1) * $total / $count - 1}]
    lappend bands [lrange $flat $from $to]
  }

  # A band of gated registers alone has no register to end on: it takes the
  # nearest such register by height from a band that has two or more
  for {set part 0} {$part < $count} {incr part} {
    if {[llength [tail_candidates [lindex $bands $part]]] > 0} {
      continue
    }
    set best ""
    set best_distance Inf
    for {set other 0} {$other < $count} {incr other} {
      set candidates [tail_candidates [lindex $bands $other]]
      if {$other == $part || [llength $candidates] < 2} {
        continue
      }
      set distance [expr {abs($other - $part)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      break
    }
    set moved [lindex [tail_candidates [lindex $bands $best]] [expr {$best < $part ? "end" : 0}]]
    set donor [lindex $bands $best]
    set position [lsearch -exact -index 1 $donor [lindex $moved 1]]
    lset bands $best [lreplace $donor $position $position]
    lset bands $part [concat [lindex $bands $part] [list $moved]]
  }

  for {set part 0} {$part < $count} {incr part} {
    set band [dict create]
    foreach entry [lindex $bands $part] {
      dict lappend band [lindex $entry 0] [lrange $entry 1 end]
    }
    set centres {}
    dict for {key group} $band {
      lappend centres [list $key {*}[centroid $group]]
    }
    set chain {}
    set x 0.0
    set y 0.0
    foreach key [serpentine_objects $centres $scan_row_height] {
      set group [dict get $band $key]
      lappend chain {*}[nearest_order $group $x $y]
      lassign [center [$block findInst [lindex $chain end]]] x y
    }
    # No chain ends on a synchroniser's first stage, and each ends on a
    # register that reset clears and that loads in every cycle, so that
    # scan_out is known after reset and stays known
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && ([lindex $chain $last] in $first_stages || ![has_reset [lindex $chain $last]]
                          || [behind_gate [lindex $chain $last]])} {
      incr last -1
    }
    if {$last < 0} {
      fail "chain of $clock has no free-running register with a reset that is not a synchroniser's first stage"
    }
    set tail [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
    dict set chains [lindex $ordered_indexes $part] $chain

    # Hops between two gates, or between a gate and a free register
    set crossings 0
    for {set index 1} {$index < [llength $chain]} {incr index} {
      if {[gate_of [lindex $chain $index]] ne [gate_of [lindex $chain [expr {$index - 1}]]]} {
        incr crossings
      }
    }
    dict set group_hops [lindex $ordered_indexes $part] $crossings
  }
}

# STITCH
proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $::block "[$inst getName]_scan_q"]
  }
  return [$output getNet]
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $::block $name]
  }
  return [$term getNet]
}

# Placement held the tie nets whole; the scan outputs leave theirs here and
# the tie cells are placed below
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {[dict exists $tie_cells [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
      && ![string match $spare_prefix* [$inst getName]]} {
    [$output getNet] setDoNotTouch 0
  }
}

set buffer_master [$db findMaster $scan_enable_buffer]
set report {}
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set previous [port_net "$scan_in_port\[$index\]"]
  foreach name $chain {
    set inst [$block findInst $name]
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
  }

  # Scan output through a buffer; the tie that held it low goes, unless its
  # net feeds other pins too, and then the port takes a net of its own
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  set out_net [port_net [$out_term getName]]
  set shared 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set shared 1
    }
  }
  if {$shared} {
    $out_term disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $out_term connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      foreach input [$old getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set input_net [$input getNet]
          $input disconnect
          if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
            set tie [[lindex [$input_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input_net
          }
        }
      }
      odb::dbInst_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [center [$block findInst [lindex $chain end]]] x y
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED

  lappend report [format "chain %d clock %s length %d hops between gates %d first %s last %s" $index \
    [dict get $scan_chain_clocks $index] [llength $chain] [dict get $group_hops $index] [lindex $chain 0] [lindex $chain end]]
}

# SCAN ENABLE TREE
# Loads are split by place into compact groups of at most eight, each with a
# buffer at its centre, level by level until the port drives no more than
# eight. Groups of consecutive loads along the chain rows spanned up to 2 mm
# at the upper levels, and their slew broke the buffers' limit. Where a gap
# is given, loads further apart than that along x or y never share a group.
set enable_net [port_net $scan_enable_port]
unset_dont_touch [get_nets -of_objects [get_ports $scan_enable_port]]
set enable_sizes [lmap size $scan_enable_sizes {$db findMaster $size}]
set enable_levels {}
set level_items {}
foreach iterm [$enable_net getITerms] {
  lappend level_items [list $iterm {*}[center [$iterm getInst]]]
}

# A spare flop joins the enable by metal, so the first level holds one load
# free at each spare group: a stand-in load at the centre of the group's
# flops takes a place in the clustering and is never connected
set spare_centres [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(\\d+)_flop_" [$inst getName] -> group]} {
    dict lappend spare_centres $group [center $inst]
  }
}
dict for {group points} $spare_centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend level_items [list reserved [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set reserved_held 0
set level 0
while {[llength $level_items] > $scan_enable_fanout} {
  set next_items {}
  set index 0
  foreach group [cluster_objects $level_items $scan_enable_fanout] {
    set loads [lsearch -all -inline -not -index 0 $group reserved]
    if {[llength $loads] == 0} {
      continue
    }
    incr reserved_held [expr {[llength $group] - [llength $loads]}]
    set name "scan_enable_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block [lindex $enable_sizes 0] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    dict lappend enable_levels $level $buffer
    set sum_x 0.0
    set sum_y 0.0
    foreach item $loads {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    [$buffer findITerm X] connect $net
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    lappend next_items [list [$buffer findITerm A] $x $y]
    incr index
  }
  foreach item $next_items {
    [lindex $item 0] connect $enable_net
  }
  set level_items $next_items
  incr level
}

# ROOT TRUNK
# The top of the tree lies up to 3 mm east of the port, further than one
# buffer drives within the slew aim. A chain of buffers runs east from the
# port, a link every trunk step, and each top buffer hangs on the nearest.
set port_box [[$block findBTerm $scan_enable_port] getBBox]
set port_x [expr {max([$port_box xMax], [[$block getCoreArea] xMin]) / double($units)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $units}]
set reach [tcl::mathfunc::max {*}[lmap item $level_items {expr {[lindex $item 1] - $port_x}}]]
set link_count [expr {max(1, int(ceil($reach / $scan_enable_trunk_step)))}]
set links {}
for {set index 0} {$index < $link_count} {incr index} {
  set name scan_enable_buffer_trunk_$index
  set buffer [odb::dbInst_create $block [lindex $enable_sizes 0] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  if {$index == 0} {
    [$buffer findITerm A] connect $enable_net
  } else {
    [$buffer findITerm A] connect [[[lindex $links end] findITerm X] getNet]
  }
  set x [expr {$port_x + $index * $scan_enable_trunk_step}]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($port_y * $units)}]
  $buffer setPlacementStatus PLACED
  lappend links $buffer
}
foreach item $level_items {
  lassign $item iterm x y
  set index [expr {min($link_count - 1, max(0, round(($x - $port_x) / $scan_enable_trunk_step)))}]
  $iterm disconnect
  $iterm connect [[[lindex $links $index] findITerm X] getNet]
}
foreach link $links {
  if {[llength [[[$link findITerm X] getNet] getITerms]] > $scan_enable_fanout + 1} {
    fail "scan enable trunk link [$link getName] drives more than $scan_enable_fanout pins"
  }
}
dict set enable_levels $level [lreverse $links]

# SCAN ENABLE SIZES
# Out of case analysis for this, each buffer from the leaves up takes the
# smallest size whose loads see the aimed slew or less. Every cell and net
# of the tree is then left alone by the repairs, which had cut the buffers
# down for area and buffered the enable again behind them.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[sta::db_inst_to_sta [$iterm getInst]] find_pin [[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

dict for {tree_level buffers} $enable_levels {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    foreach size [lrange $enable_sizes 1 end] {
      if {[load_slew $net] <= $scan_enable_slew} {
        break
      }
      $buffer swapMaster $size
    }
  }
}

set enable_worst [load_slew $enable_net]
set enable_count [dict create]
$enable_net setDoNotTouch 1
dict for {tree_level buffers} $enable_levels {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    set enable_worst [expr {max($enable_worst, [load_slew $net])}]
    dict incr enable_count [[$buffer getMaster] getName]
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
lappend report "scan_enable levels $level trunk links $link_count"
lappend report "scan_enable loads held free at spare groups $reserved_held of [dict size $spare_centres]"
lappend report [format "scan_enable buffers %s" $enable_count]
lappend report [format "scan_enable worst slew %.3f ns, aim %.3f ns" $enable_worst $scan_enable_slew]
if {$enable_worst > $scan_enable_slew} {
  fail [format "scan enable tree slew %.3f ns is over the aim of %.3f ns" $enable_worst $scan_enable_slew]
}

# TIE CELLS
# The loads of each tie are split by place into groups of at most the
# fanout limit, and each group gets a tie cell of its own at its centre. The
# repairs leave the tie nets alone. The spares keep their own ties.
set tie_count [dict create]
set ties {}
set tie_spans {}
foreach inst [$block getInsts] {
  if {[dict exists $tie_cells [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master [$tie getMaster]
  set kind [dict get $tie_cells [$master getName]]
  set output [$tie getFirstOutput]
  set items {}
  if {[$output getNet] ne "NULL"} {
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      }
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $tie
  if {[llength $items] == 0} {
    continue
  }
  foreach group [cluster_objects $items $tie_fanout $tie_gap] {
    dict incr tie_count $kind
    set name tie_${kind}_[dict get $tie_count $kind]
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$cell getFirstOutput] connect $net
    set xs {}
    set ys {}
    foreach item $group {
      lassign $item iterm x y
      $iterm connect $net
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $cell setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $cell setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend tie_spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
}
lappend report [format "tie cells %s, largest span %.0f um" $tie_count [tcl::mathfunc::max 0.0 {*}$tie_spans]]
lappend report "spare flops on no chain $spare_flops"
lappend report "flops kept off the chains [llength $unchained]"

connect_supplies
check_supplies
write_report scan_chains.txt "[join $report \n]\n"

# CHAIN LISTS
set handle [open $build_dir/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  puts $handle "chain $index [dict get $scan_chain_clocks $index] scan_in\[$index\] scan_out\[$index\]"
  foreach name [dict get $chains $index] {
    puts $handle "  $name"
  }
}
close $handle

write_checkpoint 5_scan_stitch
