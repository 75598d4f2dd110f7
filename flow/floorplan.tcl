source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_libraries
read_verilog $netlist_file
link_design $design_name
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc database_units {value} {
  return [expr {round($value * $::units)}]
}

# AREA
# Flops are counted as the scan twins that replace them before placement.
set cell_area 0.0
set scan_cell_area 0.0
set macro_area 0.0
set macro_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_swap_map [$master getName]]} {
    set twin [$db findMaster [dict get $scan_swap_map [$master getName]]]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    incr flop_count
  }
  set scan_cell_area [expr {$scan_cell_area + $area}]
}
if {$macro_count != 9} {
  fail "expected 9 macros, found $macro_count"
}

# OUTLINE
# Height in whole rows, width in whole sites, 4:1 and 52 % as near as the grid allows
set core_area [expr {($scan_cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site_name

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $stripe_layer_vertical
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# MACROS
proc macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_flush {name x y orientation} {
  set inst [$::block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [database_units $x] [database_units $y]
  set box [$inst getBBox]
  $inst setLocation \
    [expr {2 * [database_units $x] - [$box xMin]}] \
    [expr {2 * [database_units $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  return $inst
}

set banks [macros_of $macro_bank_master]
set descriptor [macros_of $macro_desc_master]
set write_buffer [macros_of $macro_buffer_master $macro_write_buffer_pattern]
set read_buffer [macros_of $macro_buffer_master $macro_read_buffer_pattern]
if {[llength $banks] != 6 || [llength $descriptor] != 1 || [llength $write_buffer] != 1 || [llength $read_buffer] != 1} {
  fail "macro query: banks {$banks} descriptor {$descriptor} buffers {$write_buffer} {$read_buffer}"
}

set bank_master [$db findMaster $macro_bank_master]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set desc_master [$db findMaster $macro_desc_master]
set desc_width [microns [$desc_master getWidth]]
set desc_height [microns [$desc_master getHeight]]
set buffer_master [$db findMaster $macro_buffer_master]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]

# North row: descriptor table west, banks 0 to 2 flush east, bm_ gap between
set north_gap [expr {$core_width - $desc_width - 3 * $bank_width - 2 * $macro_spacing}]
set south_east_gap [expr {$core_width - 2 * $buffer_width - $nrz_gap - 3 * $bank_width - 3 * $macro_spacing}]
set channel_height [expr {$core_height - 2 * $bank_height}]
if {$north_gap <= 2 * $pin_corner_clearance || $south_east_gap < 0 || $channel_height < 4 * $halo_channel} {
  fail "outline too small for the macros: north gap $north_gap, south east gap $south_east_gap, channel $channel_height"
}
set macro_boxes {}
lappend macro_boxes [place_flush $descriptor $core_left [expr {$core_top - $desc_height}] $north_orientation]
for {set index 0} {$index < 3} {incr index} {
  set x [expr {$core_right - (3 - $index) * $bank_width - (2 - $index) * $macro_spacing}]
  lappend macro_boxes [place_flush [lindex $banks $index] $x [expr {$core_top - $bank_height}] $north_orientation]
}

# South row: write buffer west, rc logic and nrz_ pins, read buffer, banks 3 to 5
set read_buffer_x [expr {$core_left + $buffer_width + $nrz_gap}]
lappend macro_boxes [place_flush $write_buffer $core_left $core_bottom $south_orientation]
lappend macro_boxes [place_flush $read_buffer $read_buffer_x $core_bottom $south_orientation]
for {set index 3} {$index < 6} {incr index} {
  set x [expr {$read_buffer_x + $buffer_width + ($index - 2) * $macro_spacing + ($index - 3) * $bank_width}]
  lappend macro_boxes [place_flush [lindex $banks $index] $x $core_bottom $south_orientation]
}

# ROWS AND HALOS
# Rows stop at the macros; the channel side of each macro keeps a band free
# of cells for pin access. A side that faces rows keeps a narrow band too:
# the SRAMs' edge wells broke the NWell spacing to cells placed against them.
# Side-by-side macros stand apart, since their edge metal broke the Metal1
# and Metal3 rules when abutted.
cut_rows
set core_left_units [database_units $core_left]
set core_right_units [database_units $core_right]
foreach inst $macro_boxes {
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if {[$inst getOrient] eq $north_orientation} {
    set bottom [expr {[microns [$box yMin]] - $halo_channel}]
    set top [microns [$box yMin]]
  } else {
    set bottom [microns [$box yMax]]
    set top [expr {[microns [$box yMax]] + $halo_channel}]
  }
  create_blockage -region [list $left $bottom $right $top] -inst [$inst getName]
  if {[$box xMin] > $core_left_units} {
    create_blockage -region [list [expr {$left - $halo_side}] [microns [$box yMin]] $left [microns [$box yMax]]] \
      -inst [$inst getName]
  }
  if {[$box xMax] < $core_right_units} {
    create_blockage -region [list $right [microns [$box yMin]] [expr {$right + $halo_side}] [microns [$box yMax]]] \
      -inst [$inst getName]
  }
}

# PINS
proc ports_with_prefixes {prefixes} {
  set found {}
  foreach term [$::block getBTerms] {
    foreach prefix $prefixes {
      if {[string first $prefix [$term getName]] == 0} {
        lappend found [$term getName]
        break
      }
    }
  }
  return $found
}

set north_ports [ports_with_prefixes $pin_prefix_north]
set south_ports [ports_with_prefixes $pin_prefix_south]
set west_ports [ports_with_prefixes $pin_prefix_west]
set east_ports [ports_with_prefixes $pin_prefix_east]
set assigned [concat $north_ports $south_ports $west_ports $east_ports]
if {[llength $assigned] != [llength [lsort -unique $assigned]] || [llength $assigned] != [llength [$block getBTerms]]} {
  fail "ports not assigned to exactly one edge"
}

set north_from [expr {$core_left + $desc_width + $pin_corner_clearance}]
set north_to [expr {$core_right - 3 * $bank_width - 2 * $macro_spacing - $pin_corner_clearance}]
set south_from [expr {$core_left + $buffer_width + $pin_corner_clearance}]
set south_to [expr {$read_buffer_x - $pin_corner_clearance}]
set west_from [expr {$core_bottom + $buffer_height + $halo_channel + $pin_corner_clearance}]
set west_to [expr {$core_top - $desc_height - $halo_channel - $pin_corner_clearance}]
set east_from [expr {$core_bottom + $bank_height + $halo_channel + $pin_corner_clearance}]
set east_to [expr {$core_top - $bank_height - $halo_channel - $pin_corner_clearance}]
# The pins are release 1.3.1's, frozen with the outline, so the top's
# wiring stays as it is. place_pins with these regions made that placement.
if {$frozen_pin_placement ne ""} {
  source $frozen_pin_placement
  file copy -force $frozen_pin_placement $build_dir/pin_order.tcl
} else {
  set_io_pin_constraint -pin_names $north_ports -region top:$north_from-$north_to
  set_io_pin_constraint -pin_names $south_ports -region bottom:$south_from-$south_to
  set_io_pin_constraint -pin_names $west_ports -region left:$west_from-$west_to
  set_io_pin_constraint -pin_names $east_ports -region right:$east_from-$east_to
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -write_pin_placement $build_dir/pin_order.tcl
}

# OUTLINE REPORT
set placed_utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]
set lines {}
lappend lines [format "netlist_cell_area_um2 %.1f" $cell_area]
lappend lines [format "scan_cell_area_um2 %.1f" $scan_cell_area]
lappend lines [format "flops_counted_as_scan %d" $flop_count]
lappend lines [format "macro_area_um2 %.1f" $macro_area]
lappend lines [format "target_utilization %.3f" $target_utilization]
lappend lines [format "core_width_um %.2f" $core_width]
lappend lines [format "core_height_um %.2f" $core_height]
lappend lines [format "core_aspect %.3f" [expr {$core_width / $core_height}]]
lappend lines [format "die_width_um %.2f" $die_width]
lappend lines [format "die_height_um %.2f" $die_height]
lappend lines [format "expected_utilization %.4f" $placed_utilization]
lappend lines [format "north_gap_um %.2f" $north_gap]
lappend lines [format "south_east_gap_um %.2f" $south_east_gap]
lappend lines [format "channel_height_um %.2f" $channel_height]
write_report outline.txt "[join $lines \n]\n"

write_checkpoint 1_floorplan
