source [file join [file dirname [info script]] common.tcl]

read_checkpoint 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  fail "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]

# FLOP SWAP
# The scan twin takes the instance's name and its functional pins. Until the
# chains are stitched, each scan data input reads its own flop's output, so
# that no endpoint is left open.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap_map $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_swap_map $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_swap_map [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$swapped == 0 || $remaining > 0} {
  fail "scan swap: $swapped swapped, $remaining left"
}
write_report scan_swap.txt "flops_swapped $swapped\n"

write_checkpoint 2_scan_swap
