# CLOCK ARRIVALS
# {pin latency} at the rising edge of every register of the clock, midway
# between early and late arrival, in one scene; macros are listed apart
proc clock_arrivals {clock scene {kind registers}} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if {($kind eq "macros") != $is_macro} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# {count mean min max} of a dict of latencies
proc latency_figures {arrivals} {
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# CLOCK TREES
# The own clock-tree check's tables, one MODE_CORNER folder for each scene:
# every register and SRAM clock pin of each clock, as the check's sessions
# list them, with its early and late arrival of a rising edge in that scene
set clock_check_script [file join [file dirname [info script]] check_clock_tree.py]

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set early ""
  set late ""
  foreach {match low high} [regexp -all -inline {\) r +(-?[0-9.]+):(-?[0-9.]+)} $text] {
    if {$early eq "" || $low < $early} {
      set early $low
    }
    if {$late eq "" || $high > $late} {
      set late $high
    }
  }
  return [list $early $late]
}

proc write_clock_tables {folder} {
  file delete -force $folder
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set mode [scene_mode $scene]
    set_mode $mode
    set session ${mode}_[scene_corner $scene]
    file mkdir $folder/$session
    set handle [open $folder/$session/clock_pins.tsv w]
    puts $handle "clock\tpin\tkind\tearly_ns\tlate_ns\tslew_ns"
    foreach clock [all_clocks] {
      foreach pin [all_registers -clock $clock -clock_pins] {
        lassign [clock_arrival $pin $scene] early late
        if {$early eq ""} {
          continue
        }
        set is_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
        puts $handle [format "%s\t%s\t%s\t%.4f\t%.4f\t-" [get_name $clock] [get_full_name $pin] \
          [expr {$is_macro ? "macro" : "register"}] $early $late]
      }
    }
    close $handle
  }
  set_mode func
}

# Insertion delay and skew of every tree in every scene, judged by the own
# check's script on the stage's parasitics. A broken limit is reported and
# printed, and the stage goes on.
proc report_clock_trees {name} {
  set folder $::build_dir/reports/clock_trees/[file rootname $name]
  write_clock_tables $folder
  set status [catch {exec $::env(FLOW_PYTHON) $::clock_check_script $folder 2>@1} text]
  if {$status && ![string match "*FAIL clock trees*" $text]} {
    fail "clock-tree check did not run: $text"
  }
  write_report $name "$text\n"
  if {$status} {
    puts "FLOW-WARNING clock trees over the specification's limits, see reports/$name"
  }
}

# TIMING SUMMARY
# Worst and total negative slack by capturing clock in every scene, from the
# worst path to each endpoint
proc slack_figures {scene group delay} {
  set file $::build_dir/reports/endpoints/${scene}_${delay}_[string map {" " _} $group].txt
  report_checks -scene $scene -path_delay $delay -path_group [list $group] -group_path_count 100000 \
    -endpoint_path_count 1 -format end > $file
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
  return [list $count $worst $total]
}

proc report_timing_summary {name} {
  file mkdir $::build_dir/reports/endpoints
  set lines {}
  lappend lines [format "%-12s %-14s %-5s %9s %9s %11s" scene group check endpoints wns_ns tns_ns]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set mode [scene_mode $scene]
    set_mode $mode
    set groups [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] asynchronous [list {path delay}]]
    foreach delay {max min} {
      foreach group $groups {
        lassign [slack_figures $scene $group $delay] count worst total
        if {$count == 0} {
          continue
        }
        lappend lines [format "%-12s %-14s %-5s %9d %9s %11.3f" $scene $group \
          [expr {$delay eq "max" ? "setup" : "hold"}] $count $worst $total]
      }
    }
  }
  set_mode func
  write_report $name "[join $lines \n]\n"
}

# CELLS
# Area by the kind of cell: repair's hold cells are told by their names
proc report_cell_area {name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area [dict create]
  set count [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [cell_kind $inst]
    dict incr count $kind
    set size [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $size}]
  }
  set lines {}
  foreach kind [lsort [dict keys $area]] {
    lappend lines [format "%-16s %7d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  }
  write_report $name "[join $lines \n]\n"
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isFiller] || [string match sg13g2_fill_* $name]} {
    return fill
  }
  if {[string match sg13g2_antennanp $name]} {
    return antenna
  }
  if {[string match sg13g2_dlygate* $name]} {
    return delay
  }
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
    return clock_tree
  }
  if {[string match hold* [$inst getName]]} {
    return hold_buffer
  }
  return logic
}
