set signoff_dir $::env(PATHS_SIGNOFF)
set session_dir $::env(PATHS_SESSION)
set out_file $::env(PATHS_OUT)

# INPUTS OF THE RUN
# The sign-off's session script names its Liberty files, parasitics,
# constraints and variables
set handle [open $session_dir/sta.tcl]
set script [read $handle]
close $handle
foreach name {libs spef sdc vars root} {
  if {![regexp -line "^set ::so::$name (.*)\$" $script line value]} {
    puts "PATHS-ERROR no $name in $session_dir/sta.tcl"
    exit 1
  }
  set run_$name [eval list $value]
  set run_$name [lindex [set run_$name] 0]
}

foreach library $run_libs {
  read_liberty $library
}
read_verilog $signoff_dir/layout/final.v
link_design moraine_fmt

# Without wires, every net carries only its pins' load, which tells how much
# of a path's delay the wires add
set wires [expr {![info exists ::env(PATHS_WIRES)] || $::env(PATHS_WIRES)}]

# The constraints' port budgets read the clock arrivals, so the parasitics
# come before them and again after, as in the sign-off
if {$wires} {
  read_spef $run_spef
}

# CONSTRAINTS
# As the sign-off reads them: from the project's root, propagated clocks,
# on-chip variation, recovery, removal and gating checks
foreach {name value} $run_vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $run_root
foreach file $run_sdc {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$wires} {
  read_spef $run_spef
}

# PATHS
# Requests come one a line: label, max or min, and the from and to objects:
# "clock NAME", "cells FILE" (one instance a line) or "any". A request of
# kind "pins" follows one path through every pin that it lists.
proc objects {kind value} {
  switch -- $kind {
    clock {
      return [get_clocks $value]
    }
    cells {
      set handle [open $value]
      set names [split [string trim [read $handle]] \n]
      close $handle
      return [get_cells $names]
    }
  }
  return {}
}

set output [open $out_file w]
set handle [open $::env(PATHS_REQUESTS)]
foreach request [split [string trim [read $handle]] \n] {
  lassign $request label delay from_kind from_value to_kind to_value
  set options [list -path_delay $delay -fields {input_pin fanout} -digits 4]
  if {$from_kind eq "pins"} {
    # Brackets select a bit of a port or pin; in an instance's name they are
    # characters of the name, which the pattern must escape
    set pins [lrange $request 3 end]
    foreach name $pins {
      set port [get_ports -quiet $name]
      if {[llength $port] > 0} {
        set object $port
      } else {
        set slash [string last / $name]
        set instance [string map [list \[ \\\[ \] \\\]] [string range $name 0 [expr {$slash - 1}]]]
        set object [get_pins $instance[string range $name $slash end]]
      }
      if {$name eq [lindex $pins end]} {
        lappend options -to $object
      } elseif {[llength $port] > 0} {
        lappend options -from $object
      } else {
        lappend options -through $object
      }
    }
  } else {
    if {$from_kind ne "any"} {
      lappend options -from [objects $from_kind $from_value]
    }
    if {$to_kind ne "any"} {
      lappend options -to [objects $to_kind $to_value]
    }
  }
  puts $output "REQUEST $label"
  sta::redirect_string_begin
  report_checks {*}$options
  puts $output [sta::redirect_string_end]
}
close $handle
close $output
