source [file join [file dirname [info script]] common.tcl]

# The placed block with its grid built again at another TopMetal1 pitch, and
# the static drop of each rail. Instance power is the tool's own estimate
# from default activity, or a table of instance, cell and watts per line
# (a sign-off power report) where FLOW_GRID_POWER names one.
set pitch $::env(FLOW_GRID_PITCH)
set offset $::env(FLOW_GRID_OFFSET)
set stem $build_dir/reports/grid_[string map {. _} $pitch]

read_checkpoint 6_detail_place
read_constraints

# GRID
pdngen -ripup
pdngen -reset
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net
set stripe_pitch_vertical $pitch
set stripe_offset_vertical $offset
source [file join [file dirname [info script]] pdn_grid.tcl]
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

# STACKS
# Every via above Metal1 of a supply net starts a stack from a rail to TopMetal1
set block [ord::get_db_block]
set stacks 0
foreach net [list $power_net $ground_net] {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          incr stacks
        }
      }
    }
  }
}

# POWER
set source "default activity"
if {[info exists ::env(FLOW_GRID_POWER)] && $::env(FLOW_GRID_POWER) ne ""} {
  set source $::env(FLOW_GRID_POWER)
  set handle [open $source]
  gets $handle
  set matched 0
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[$block findInst [lindex $fields 0]] ne "NULL"} {
      set_pdnsim_inst_power -inst [lindex $fields 0] -power [lindex $fields end]
      incr matched
    }
  }
  close $handle
  puts "instances given power: $matched"
}

# STATIC DROP
set_pdnsim_net_voltage -net $power_net -voltage $slow_supply
set_pdnsim_net_voltage -net $ground_net -voltage 0
report_power > $stem.power.txt
set lines [list "pitch $pitch um, offset $offset um, $stacks stacks, power from $source"]
foreach net [list $power_net $ground_net] {
  analyze_power_grid -net $net -voltage_file $stem.$net.csv
  set handle [open $stem.$net.csv]
  gets $handle
  set worst 0.0
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    set drop [expr {$net eq $power_net ? $slow_supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at [lindex $fields 3] [lindex $fields 4]"
    }
  }
  close $handle
  lappend lines [format "%-4s worst drop %6.2f mV (%5.2f %%) at %s" $net [expr {$worst * 1000}] \
    [expr {100 * $worst / $nominal_supply}] $where]
}
write_report grid_[string map {. _} $pitch].txt "[join $lines \n]\n"
