source [file join [file dirname [info script]] common.tcl]

set checkpoint $::env(SPEED_CHECKPOINT)
set out_dir $::env(SPEED_OUT)
set wires [expr {![info exists ::env(SPEED_WIRES)] || $::env(SPEED_WIRES)}]
file mkdir $out_dir

# CLASSES
# Paths of a class run from its start to its end: "any", "cells PATTERN",
# "pins PATTERN", "clock NAME", "in PREFIX" (input ports) or "out PREFIX"
# (output ports). A class of several lines takes the union. Endpoints that
# no class reaches fall to "other", by register group.
set classes {
  framer_crc_loop     "framer CRC loop"             {cells u_framer.u_crc.crc*}                           {cells u_framer.u_crc.crc*}
  checker_crc_loop    "checker CRC loop"            {cells u_checker.u_crc.crc*}                          {cells u_checker.u_crc.crc*}
  framer_seed_share   "framer seed share"           any                                                   {cells u_framer.u_crc.seed_share*}
  framer_seed_share   "framer seed share"           any                                                   {cells u_framer.u_crc.seed_hold*}
  framer_seed_share   "framer seed share"           {cells u_framer.u_crc.seed_hold*}                     any
  checker_seed_share  "checker seed share"          any                                                   {cells u_checker.u_crc.seed_share*}
  checker_seed_share  "checker seed share"          any                                                   {cells u_checker.u_crc.seed_hold*}
  checker_seed_share  "checker seed share"          {cells u_checker.u_crc.seed_hold*}                    any
  framer_word_share   "framer word share"           any                                                   {cells u_framer.u_crc.word_share*}
  checker_word_share  "checker word share"          any                                                   {cells u_checker.u_crc.word_share*}
  hazard_lookup       "hazard lookup"               any                                                   {cells u_hazard.lookup_hit*}
  hazard_lookup       "hazard lookup"               {cells u_wr_ingress.lookup_lba*}                      any
  cpu_to_core         "cpu_clk to core_clk"         {clock cpu_clk}                                       {clock core_clk}
  core_to_cpu         "core_clk to cpu_clk"         {clock core_clk}                                      {clock cpu_clk}
  bank_read           "track-buffer bank read"      {pins u_track_buffer.g_bank*.u_sram.u_macro/A_CLK}    any
  descriptor_read     "descriptor table read"       {pins u_desc_table.u_sram.u_macro/A_CLK}              any
  write_buffer_read   "write elastic buffer read"   {pins u_ebw.u_sram.u_macro/B_CLK}                     any
  read_buffer_read    "read elastic buffer read"    {pins u_ebr.u_sram.u_macro/B_CLK}                     any
  ports_bm            "ports bm_"                   {in bm_}                                              any
  ports_bm            "ports bm_"                   any                                                   {out bm_}
  ports_nrz           "ports nrz_"                  {in nrz_}                                             any
  ports_nrz           "ports nrz_"                  any                                                   {out nrz_}
  ports_reg           "ports reg_"                  {in reg_}                                             any
  ports_reg           "ports reg_"                  any                                                   {out reg_}
  ports_bc            "ports bc_"                   {in bc_}                                              any
  ports_bc            "ports bc_"                   any                                                   {out bc_}
}

proc objects {kind value} {
  switch -- $kind {
    cells {
      return [get_cells -quiet $value]
    }
    pins {
      return [get_pins -quiet $value]
    }
    clock {
      return [get_clocks $value]
    }
    in {
      return [get_ports $value* -filter "direction == input"]
    }
    out {
      return [get_ports $value* -filter "direction == output"]
    }
  }
  fail "unknown kind $kind in the class table"
}

# The worst setup path to each endpoint that the options reach, leaving out
# the resets' recovery checks and the endpoints in skip; a class leaves out
# the scan data inputs too, which the functional mode times. Returns the slack
# and start of each endpoint, and the worst path of each group in full:
# its slack, start, end and pins. Path objects last only until the next
# query, so everything is taken here.
proc endpoint_paths {options skip by_group} {
  set best [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$options] {
    if {[$path check_role] eq "recovery"} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $skip $endpoint] || (!$by_group && [regexp {/SC[DE]$} $endpoint])} {
      continue
    }
    if {![dict exists $best $endpoint] || [get_property $path slack] < [get_property [dict get $best $endpoint] slack]} {
      dict set best $endpoint $path
    }
  }
  set endpoints [dict create]
  set worst [dict create]
  dict for {endpoint path} $best {
    set slack [get_property $path slack]
    dict set endpoints $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    set group [expr {$by_group ? [register_group $endpoint] : "all"}]
    if {![dict exists $worst $group] || $slack < [get_property [dict get $worst $group] slack]} {
      dict set worst $group $path
    }
  }
  set figures [dict create]
  dict for {group path} $worst {
    dict set figures $group [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [path_pins $path]]
  }
  return [list $endpoints $figures]
}

# Register group of an endpoint: the instance without its bit and flop
# suffix, other indices as [*]; ports by bus name
proc register_group {name} {
  if {[regexp {/SC[DE]$} $name]} {
    return "scan data inputs"
  }
  if {[regexp {^_[0-9]+_/} $name]} {
    return "unnamed logic"
  }
  set slash [string last / $name]
  if {$slash >= 0} {
    set name [string range $name 0 [expr {$slash - 1}]]
  } else {
    set name "port $name"
  }
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Pins of a path in order, from its first data pin to its endpoint
proc path_pins {path} {
  return [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
}

# A port or pin by full name. Brackets select a bit of a port or of a pin;
# in an instance's name they are characters, which the pattern escapes.
proc pin_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  set slash [string last / $name]
  set instance [string map [list \[ \\\[ \] \\\]] [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins $instance[string range $name $slash end]]
}

proc report_pins {names} {
  set options [list -path_delay max -fields {input_pin fanout} -digits 4]
  foreach name $names {
    set object [pin_object $name]
    if {$name eq [lindex $names end]} {
      lappend options -to $object
    } elseif {[get_property $object is_port]} {
      lappend options -from $object
    } else {
      lappend options -through $object
    }
  }
  sta::redirect_string_begin
  report_checks {*}$options
  return [sta::redirect_string_end]
}

# One line a class and one for every other register group: endpoints,
# failing endpoints, worst slack, and the worst path's start and end. The
# failing endpoints go to a list of their own. Returns each line's worst
# path as {slack start end pins}.
proc classify {name} {
  set labels [dict create]
  set endpoints [dict create]
  set worst [dict create]
  set taken [dict create]
  foreach {class label from to} $::classes {
    dict set labels $class $label
    # A line whose cells are not in this netlist (the RTL before or after a
    # change) adds nothing to its class
    set options {}
    set missing 0
    foreach {option side} [list -from $from -to $to] {
      if {$side eq "any"} {
        continue
      }
      set found [objects {*}$side]
      if {[llength $found] == 0} {
        set missing 1
      }
      lappend options $option $found
    }
    if {$missing} {
      if {![dict exists $endpoints $class]} {
        dict set endpoints $class {}
      }
      continue
    }
    lassign [endpoint_paths $options {} 0] found figures
    dict for {endpoint figure} $found {
      if {![dict exists $endpoints $class $endpoint] || [lindex $figure 0] < [lindex [dict get $endpoints $class $endpoint] 0]} {
        dict set endpoints $class $endpoint $figure
      }
      dict set taken $endpoint 1
    }
    if {![dict exists $endpoints $class]} {
      dict set endpoints $class {}
    }
    if {[dict exists $figures all]} {
      set path [dict get $figures all]
      if {![dict exists $worst $class] || [lindex $path 0] < [lindex [dict get $worst $class] 0]} {
        dict set worst $class $path
      }
    }
  }

  # OTHER
  lassign [endpoint_paths {} $taken 1] found figures
  dict for {endpoint figure} $found {
    set class "other [register_group $endpoint]"
    dict set labels $class "other: [register_group $endpoint]"
    dict set endpoints $class $endpoint $figure
  }
  dict for {group path} $figures {
    dict set worst "other $group" $path
  }

  set lines {}
  set failing {}
  dict for {class found} $endpoints {
    set failed 0
    dict for {endpoint figure} $found {
      lassign $figure slack start
      if {$slack < 0} {
        incr failed
        lappend failing [join [list $class $endpoint [format %.4f $slack] $start] \t]
      }
    }
    set line [list $class [dict get $labels $class] [dict size $found] $failed]
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack start end
      lappend line [format %.4f $slack] $start $end
    } else {
      lappend line - - -
    }
    lappend lines [join $line \t]
  }
  set handle [open $::out_dir/$name.tsv w]
  puts $handle [join $lines \n]
  close $handle
  set handle [open $::out_dir/${name}_failing.tsv w]
  puts $handle [join $failing \n]
  close $handle
  return $worst
}

# TIMING
# The slow corner in the functional mode. Checkpoints from the tree stage (8)
# on have propagated clocks; before it the gates' registers take the flow's
# early clock.
read_checkpoint $checkpoint
if {[scan $checkpoint %d stage] == 1 && $stage >= 8} {
  set ::clock_tree_built 1
}

# The port budgets read the clock arrivals, so the wires are estimated before
# the constraints and again after them
if {$wires} {
  source $rc_script
  estimate_parasitics -placement
}
read_constraints
if {$wires} {
  estimate_parasitics -placement
}

# WITHOUT WIRES
# The worst path of each class again, through the same pins, with no
# parasitics: what the wires add in all
if {!$wires} {
  set handle [open $out_dir/$checkpoint.pins]
  set requests [split [string trim [read $handle]] \n]
  close $handle
  set output [open $out_dir/${checkpoint}_bare.paths w]
  foreach request $requests {
    set class [lindex [split $request \t] 0]
    puts $output "REQUEST $class"
    puts $output [report_pins [lrange [split $request \t] 1 end]]
  }
  close $output
  exit 0
}

# CLASSES WITH WIRES
# Each line's worst path in full, and its pins for the session without wires
set worst_paths [classify $checkpoint]
set output [open $out_dir/$checkpoint.paths w]
set pins_file [open $out_dir/$checkpoint.pins w]
dict for {class path} $worst_paths {
  set pins [lindex $path 3]
  puts $pins_file [join [concat [list $class] $pins] \t]
  puts $output "REQUEST $class"
  puts $output [report_pins $pins]
}
close $pins_file
close $output

# GATES ON TIME
# Before the tree every gate's registers are timed early by the gates' early
# arrival; the same classes again with that latency taken off the gates'
# clock pins, so that they have the ideal clock of the other registers
set gate_pins [gate_clock_pins]
if {![info exists ::clock_tree_built] && [llength $gate_pins] > 0} {
  unset_clock_latency $gate_pins
  classify ${checkpoint}_gates_on_time
}
