source [file join [file dirname [info script]] settings.tcl]

set census_dir [expr {[info exists ::env(CENSUS_DIR)] ? $::env(CENSUS_DIR) : "$build_dir/reports"}]
file mkdir $census_dir

# CHECKPOINTS
# Each checkpoint is read from the DEF written beside it: the layout tool's
# database has a newer schema than OpenROAD reads. Every stage gets a
# database of its own, so that the stages can be compared.
set stages {
  1_floorplan 2_scan_swap 3_power_grid 4_global_place 4_spare_cells 5_scan_stitch 6_detail_place
  8_cts 9_global_route 10_route 11_eco final
}
set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]

proc read_stage {stage} {
  set db [odb::dbDatabase_create]
  foreach lef $::lefs {
    odb::read_lef $db $lef
  }
  set def $::build_dir/$stage.def
  if {![file exists $def]} {
    puts "CENSUS-ERROR no checkpoint $def"
    exit 1
  }
  odb::read_def [$db getTech] $def
  return $db
}

# CLASSES
# Told by the spare prefix first, then by master, then by the names that
# the flow's commands give the cells they add
set buffer_patterns {sg13g2_buf_* sg13g2_inv_*}

proc is_buffer {master} {
  foreach pattern $::buffer_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc cell_class {name master} {
  if {[string match $::spare_prefix* $name]} {
    return spare
  }
  switch -glob -- $master {
    RM_IHPSG13_* {return macro}
    sg13g2_fill_* - sg13g2_decap_* {return fill}
    sg13g2_antennanp {return antenna}
    sg13g2_tiehi - sg13g2_tielo {return tie}
    sg13g2_dlygate* {return hold}
  }
  switch -glob -- $name {
    hold* {return hold}
    clkbuf* - clkinv* - clock_balance_* - clock_macro_* {return clock_tree}
    port_buffer_* - scan_out_buffer_* {return port_buffer}
    scan_enable_buffer_* {return scan_enable}
  }
  return repair
}

set classes {scan_swap clock_tree port_buffer scan_enable repair resize hold antenna tie spare fill}

# INSTANCES BY STAGE
# For each stage: name -> master, and the stage where each name first
# appears
set master_area [dict create]
set origin [dict create]
set previous {}
set census {}
set totals {}
foreach stage $stages {
  set db [read_stage $stage]
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]
  set current [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    dict set current [$inst getName] $master_name
    if {![dict exists $master_area $master_name]} {
      dict set master_area $master_name [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }

  # Added, removed and resized cells against the stage before
  set added [dict create]
  set removed [dict create]
  set resized [dict create]
  set area [dict create]
  foreach class $classes {
    dict set added $class 0
    dict set removed $class 0
    dict set resized $class 0
    dict set area $class 0.0
  }
  dict for {name master} $current {
    if {$previous eq ""} {
      dict set origin $name $stage
      continue
    }
    if {![dict exists $previous $name]} {
      dict set origin $name $stage
      set class [cell_class $name $master]
      dict incr added $class
      dict set area $class [expr {[dict get $area $class] + [dict get $master_area $master]}]
      continue
    }
    set before [dict get $previous $name]
    if {$before eq $master} {
      continue
    }
    if {[dict exists $scan_swap_map $before] && [dict get $scan_swap_map $before] eq $master} {
      set class scan_swap
    } else {
      set class [cell_class $name $master]
      if {$class eq "repair"} {
        set class resize
      }
    }
    dict incr resized $class
    dict set area $class [expr {[dict get $area $class] + [dict get $master_area $master] - [dict get $master_area $before]}]
  }
  if {$previous ne ""} {
    dict for {name master} $previous {
      if {![dict exists $current $name]} {
        set class [cell_class $name $master]
        dict incr removed $class
        dict set area $class [expr {[dict get $area $class] - [dict get $master_area $master]}]
      }
    }
  }
  lappend census $stage [list $added $removed $resized $area]

  # Cells without macros and fill, spares apart
  set count 0
  set cell_area 0.0
  set spare_count 0
  set spare_area 0.0
  dict for {name master} $current {
    set class [cell_class $name $master]
    if {$class eq "spare"} {
      incr spare_count
      set spare_area [expr {$spare_area + [dict get $master_area $master]}]
    } elseif {$class ni {macro fill}} {
      incr count
      set cell_area [expr {$cell_area + [dict get $master_area $master]}]
    }
  }
  lappend totals $stage [list $count $cell_area $spare_count $spare_area]

  set previous $current
  if {$stage ne [lindex $stages end]} {
    odb::dbDatabase_destroy $db
  }
}

# GROWTH TABLE
# Cells and area that each class adds at each stage; resizing and the scan
# swap change area only
set lines {}
lappend lines [format "%-16s %-13s %7s %7s %7s %7s %12s" stage class added removed resized cells area_um2]
foreach {stage figures} $census {
  lassign $figures added removed resized area
  foreach class $classes {
    if {[dict get $added $class] == 0 && [dict get $removed $class] == 0 && [dict get $resized $class] == 0} {
      continue
    }
    lappend lines [format "%-16s %-13s %7d %7d %7d %7d %12.1f" $stage $class \
      [dict get $added $class] [dict get $removed $class] [dict get $resized $class] \
      [expr {[dict get $added $class] - [dict get $removed $class]}] [dict get $area $class]]
  }
}
lappend lines ""
lappend lines [format "%-16s %7s %12s %7s %12s" stage cells area_um2 spares spare_um2]
foreach {stage figures} $totals {
  lappend lines [format "%-16s %7d %12.1f %7d %12.1f" $stage {*}$figures]
}
set handle [open $census_dir/cell_census.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# REPAIR TREES
# Every repair buffer of the final layout is traced back through the
# buffers before it to the cell or port that drives the tree. Each tree
# lists its buffers by stage, its loads and the bounding box of the driver
# and loads, whose half perimeter is the span.
set units [$block getDbUnitsPerMicron]

proc repair_buffer {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  return [expr {[dict get $::origin $name] ne "1_floorplan" && [is_buffer $master] && [cell_class $name $master] eq "repair"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

set root_of [dict create]
proc tree_root {inst} {
  set name [$inst getName]
  if {[dict exists $::root_of $name]} {
    return [dict get $::root_of $name]
  }
  set net [[$inst findITerm A] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set root "undriven [$net getName]"
  } elseif {[string match *dbBTerm* $driver]} {
    set root "port [$driver getName]"
  } elseif {[repair_buffer [$driver getInst]]} {
    set root [tree_root [$driver getInst]]
  } else {
    set root "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  dict set ::root_of $name $root
  return $root
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

set trees [dict create]
foreach inst [$block getInsts] {
  if {![repair_buffer $inst]} {
    continue
  }
  set root [tree_root $inst]
  dict lappend trees $root $inst
}

set rows {}
dict for {root buffers} $trees {
  # Nets of the tree: the driver's own and every buffer's output
  set nets {}
  set driver_box {}
  set driver_master port
  if {[string match "port *" $root]} {
    set bterm [$block findBTerm [lindex $root 1]]
    lappend nets [$bterm getNet]
    set box [$bterm getBBox]
    set driver_box [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
  } elseif {![string match "undriven *" $root]} {
    set slash [string last / $root]
    set driver [$block findInst [string range $root 0 [expr {$slash - 1}]]]
    lappend nets [[$driver findITerm [string range $root [expr {$slash + 1}] end]] getNet]
    set driver_box [location $driver]
    set driver_master [[$driver getMaster] getName]
  }
  set by_stage [dict create]
  foreach buffer $buffers {
    lappend nets [[$buffer getFirstOutput] getNet]
    dict incr by_stage [dict get $origin [$buffer getName]]
  }
  set loads 0
  set modules [dict create]
  set xs {}
  set ys {}
  if {$driver_box ne ""} {
    lappend xs [lindex $driver_box 0]
    lappend ys [lindex $driver_box 1]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [repair_buffer $inst]} {
        continue
      }
      incr loads
      set dot [string first . [$inst getName]]
      if {$dot > 0} {
        dict incr modules [string range [$inst getName] 0 [expr {$dot - 1}]]
      }
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    left bottom right top
  set box [format "%.0f %.0f %.0f %.0f" $left $bottom $right $top]
  set span [expr {$right - $left + $top - $bottom}]
  set stages_text [join [lmap {stage count} $by_stage {string cat $stage: $count}] " "]
  # The unit that holds most of the named loads
  set unit -
  set most 0
  dict for {module count} $modules {
    if {$count > $most} {
      set unit $module
      set most $count
    }
  }
  lappend rows [list [llength $buffers] $loads "$root ($driver_master)" $span $box $stages_text $unit]
}

# Most buffered trees first
set rows [lsort -integer -decreasing -index 0 $rows]
set buffer_total 0
foreach row $rows {
  incr buffer_total [lindex $row 0]
}
set lines {}
lappend lines "repair buffers in the final layout: $buffer_total on [llength $rows] trees"
lappend lines [format "%7s %6s %9s %-24s %-16s %s" buffers loads span_um "box_um (x0 y0 x1 y1)" unit "driver; buffers by stage"]
set shown 0
foreach row $rows {
  lassign $row count loads root span box stages_text unit
  lappend lines [format "%7d %6d %9.0f %-24s %-16s %s; %s" $count $loads $span $box $unit $root $stages_text]
  if {[incr shown] == 40} {
    break
  }
}

# Share of the repair buffers on the trees shown and on trees of one buffer
set top 0
foreach row [lrange $rows 0 39] {
  incr top [lindex $row 0]
}
set single [llength [lsearch -all -index 0 $rows 1]]
lappend lines "the 40 trees above hold $top buffers; $single trees have a single buffer"

# Buffers by the kind of cell that drives their tree
set kinds [dict create]
foreach row $rows {
  lassign $row count loads root
  set master [string trim [lindex [split $root (] end] )]
  switch -glob -- $master {
    sg13g2_tie* {set kind tie}
    sg13g2_sdfrbp* {set kind register}
    port {set kind port}
    RM_IHPSG13_* {set kind macro}
    default {
      set kind [expr {[string match scan_enable_buffer_* $root] ? "scan_enable" : "logic"}]
    }
  }
  dict incr kinds $kind $count
}
dict for {kind count} $kinds {
  lappend lines [format "repair buffers on trees driven by %-12s %5d" $kind $count]
}

# Buffers whose output drives nothing
set unloaded 0
dict for {root buffers} $trees {
  foreach buffer $buffers {
    set used 0
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set used 1
      }
    }
    if {!$used && [llength [[[$buffer getFirstOutput] getNet] getBTerms]] == 0} {
      incr unloaded
    }
  }
}
lappend lines "repair buffers that drive no load: $unloaded"

# CONSTANT NETS AND SCAN ENABLE
# Cells behind each tie cell and behind the scan enable port, through
# buffers and inverters down to the pins that they hold
proc walk_tree {net depth} {
  set ::walk_depth [expr {max($::walk_depth, $depth)}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {[is_buffer $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      dict incr ::walk_cells [cell_class [$inst getName] $master]
      walk_tree [$output getNet] [expr {$depth + 1}]
    } else {
      incr ::walk_loads
    }
  }
}

set tie_masters [dict create]
set tie_fanout 0
set walk_cells [dict create]
set walk_loads 0
set walk_depth 0
set spare_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  if {[string match $spare_prefix* [$inst getName]]} {
    incr spare_ties
    continue
  }
  dict incr tie_masters $master
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set tie_fanout [expr {max($tie_fanout, [llength [[$output getNet] getITerms]] - 1)}]
  walk_tree [$output getNet] 0
}
set buffer_count [tcl::mathop::+ 0 {*}[dict values $walk_cells]]
lappend lines [format "tie cells %d (%s) with %d loads, largest fanout %d, buffers behind them %d %s" \
  [tcl::mathop::+ 0 {*}[dict values $tie_masters]] $tie_masters $walk_loads $tie_fanout $buffer_count $walk_cells]
lappend lines "spare tie cells $spare_ties, counted with the spares"

set walk_cells [dict create]
set walk_loads 0
set walk_depth 0
walk_tree [[$block findBTerm $scan_enable_port] getNet] 0
lappend lines [format "scan enable tree: %d cells (%s), %d loads, %d levels" \
  [tcl::mathop::+ 0 {*}[dict values $walk_cells]] $walk_cells $walk_loads $walk_depth]
set handle [open $census_dir/cell_census_nets.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
