source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One side of the views check for one mode and corner: the routed block
# flat, or its Liberty view as one cell in a wrapper. Both sides write the
# same table of boundary figures, which flow/check_views.py compares.
set side $::env(VIEWS_SIDE)
set views_mode $::env(VIEWS_MODE)
set views_corner $::env(VIEWS_CORNER)
set table_file $::env(VIEWS_TABLE)

foreach library [corner_libraries $views_corner] {
  read_liberty $library
}

# FLAT BLOCK
if {$side eq "flat"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design_name
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
}

# VIEW IN A WRAPPER
# The wrapper has the view's pins as ports around one instance of it
set wrapper_name ${design_name}_wrapper

proc view_ports {cell_name} {
  set ports {}
  set iterator [[sta::find_liberty_cell $cell_name] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set direction [get_property [lindex [get_lib_pins $cell_name/$name] 0] direction]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set indices [lsort -integer $indices]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend ports [list $name $direction $range]
  }
  $iterator finish
  return $ports
}

proc write_wrapper {file_name cell_name module_name} {
  set ports [view_ports $cell_name]
  set names {}
  set connections {}
  foreach port $ports {
    set name [lindex $port 0]
    lappend names $name
    lappend connections "    .$name\($name\)"
  }
  set handle [open $file_name w]
  puts $handle "module $module_name ([join $names {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  $cell_name u_view (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
}

# The hand-off SDC names the block's own pins and cells. Port delays keep
# their clock and value without the reference pin, which lies inside the
# block; exceptions on inner pins or cells have no object in the wrapper.
# The view has no arc from scan_clk, so in shift the test clock also enters
# at the functional clock pins, as the block's clock muxes pass it there.
set test_clock scan_clk

proc read_wrapper_constraints {file_name} {
  global views_mode test_clock tree_clocks
  set handle [open $file_name]
  set command ""
  set dropped 0
  while {[gets $handle line] >= 0} {
    append command $line "\n"
    if {![info complete $command] || [string index $line end] eq "\\"} {
      continue
    }
    set command [string trim $command]
    if {$command eq "" || [string match "#*" $command] || [string match "current_design *" $command]} {
      set command ""
      continue
    }
    regsub -all {\s*-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command "" command
    if {$views_mode eq "shift" && [string match "create_clock -name $test_clock *" $command]} {
      set sources "\[get_ports {$test_clock $tree_clocks}\]"
      set command [string map [list "\[get_ports {$test_clock}\]" $sources] $command]
    }
    if {[regexp {get_pins|get_cells} $command]} {
      incr dropped
    } else {
      uplevel #0 $command
    }
    set command ""
  }
  close $handle
  puts "VIEWS-CONSTRAINTS dropped $dropped commands on inner pins or cells"
}

if {$side eq "view"} {
  read_liberty $::env(VIEWS_LIBERTY)
  set wrapper_file $::env(VIEWS_WORK)/${wrapper_name}_${views_mode}_$views_corner.v
  write_wrapper $wrapper_file $design_name $wrapper_name
  read_verilog $wrapper_file
  link_design $wrapper_name
  read_wrapper_constraints $::env(VIEWS_SDC)
  if {$views_mode eq "shift"} {
    if {[llength [get_property [get_clocks $test_clock] sources]] != [llength $tree_clocks] + 1} {
      puts "VIEWS-ERROR the test clock does not reach the view's functional clock pins"
      exit 1
    }
  }
}

# BOUNDARY FIGURES
# Times are in ns from the launching clock edge at the block's clock pin:
# the latest and earliest arrival that an input may have (required time
# for setup and hold), and the latest and earliest arrival at an output.
proc ns {time} {
  return [format "%.4f" [sta::time_sta_ui $time]]
}

# A path's tag names its launching clock and edge, as in "core_clk ^"
proc launch_time {path} {
  set tag [$path tag]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[regexp "(^| )[string map {. \\.} $name] (\\^|v)( |$)" $tag -> -> edge]} {
      return [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
    }
  }
  return ""
}

proc end_kind {end} {
  if {[$end is_path_delay]} {
    return max_delay
  }
  if {[$end is_output_delay]} {
    return output_delay
  }
  return check
}

proc is_worse {key value better} {
  global figures
  if {![dict exists $figures $key]} {
    return 1
  }
  set kept [lindex [dict get $figures $key] 0]
  return [expr {$better eq "min" ? $value < $kept : $value > $kept}]
}

set figures [dict create]
set rows {}
set failed 0

# The functional clock ports that stand in for the test clock carry
# nothing in the shift constraints, as in the flat block
set boundary_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$side eq "view" && $views_mode eq "shift" && $name in $tree_clocks} {
    lappend rows [list $name input untimed - - - -]
  } elseif {[get_property $port direction] eq "input" && [sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend rows [list $name input clock_source - - - -]
  } else {
    lappend boundary_ports $port
  }
}

# INPUTS
# A search frees the paths of the one before, so each is read at once
proc input_figures {name ends delay quantity better} {
  global figures failed
  set found 0
  foreach end $ends {
    if {[$end is_output_delay]} {
      continue
    }
    set start [[$end path] start_path]
    set launch [launch_time $start]
    if {$launch eq ""} {
      puts "VIEWS-ERROR no clock edge on the path from $name"
      set failed 1
      continue
    }
    set slack [$end slack]
    set required [expr {$delay eq "max" ? [$start arrival] + $slack : [$start arrival] - $slack}]
    set value [ns [expr {$required - $launch}]]
    set key [list $name input $quantity [get_name [get_property $end endpoint_clock]]]
    if {[is_worse $key $value $better]} {
      dict set figures $key [list $value [end_kind $end] [get_full_name [$end pin]]]
    }
    set found 1
  }
  return $found
}

foreach port $boundary_ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]
  set found 0
  foreach {delay quantity better} {max setup_required min min hold_required max} {
    foreach clock [all_clocks] {
      set ends [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
      if {[input_figures $name $ends $delay $quantity $better]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend rows [list $name input untimed - - - -]
  }
}

# OUTPUTS AND PORT TO PORT
set path_cap 500
foreach port $boundary_ports {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  set found 0
  foreach {delay quantity better} {max output_max max min output_min min} {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count $path_cap \
      -endpoint_path_count $path_cap]
    if {[llength $ends] >= $path_cap} {
      puts "VIEWS-ERROR the paths to $name reach the search's cap of $path_cap"
      set failed 1
    }
    foreach end $ends {
      set path [$end path]
      set start [$path start_path]
      set start_pin [$start pin]
      set launch [launch_time $start]
      if {$launch eq ""} {
        puts "VIEWS-ERROR no clock edge on the path to $name"
        set failed 1
        continue
      }
      if {[$start_pin is_top_level_port]} {
        set key [list $name output [string map {max through_max min through_min} $delay] [get_full_name $start_pin]]
        set value [ns [expr {[$path arrival] - [$start arrival]}]]
      } else {
        set key [list $name output $quantity [get_name [get_property $end startpoint_clock]]]
        set value [ns [expr {[$path arrival] - $launch}]]
      }
      if {[is_worse $key $value $better]} {
        dict set figures $key [list $value [end_kind $end] [get_full_name $start_pin]]
      }
      set found 1
    }
  }
  if {!$found} {
    lappend rows [list $name output untimed - - - -]
  }
}

# Port-to-port paths that no constraint covers are listed too
foreach end [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -path_delay max \
    -group_path_count $path_cap -endpoint_path_count 1] {
  if {[$end is_unconstrained]} {
    set path [$end path]
    set start [$path start_path]
    set key [list [get_full_name [$end pin]] output unconstrained [get_full_name [$start pin]]]
    dict set figures $key [list [ns [expr {[$path arrival] - [$start arrival]}]] unconstrained -]
  }
}

# TABLE
dict for {key figure} $figures {
  lassign $key name direction quantity clock
  lassign $figure value kind pin
  lappend rows [list $name $direction $quantity $clock $value $kind $pin]
}
set handle [open $table_file w]
puts $handle "port\tdirection\tquantity\tclock\tvalue_ns\tkind\tpin"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row "\t"]
}
close $handle
puts "VIEWS-TABLE $side $views_mode $views_corner [llength $rows] rows"
if {$failed} {
  exit 1
}
