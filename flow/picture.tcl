source [file join [file dirname [info script]] settings.tcl]

set layout [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$build_dir/4_global_place.def"}]
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "$build_dir/floorplan.png"}]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $layout

# VIEW
# Cells, macros, halos and pins; the grid's stripes would hide the cells.
# The routed block shows its signal layers, small, without the grid.
set routes [expr {[info exists ::env(FLOW_PICTURE_ROUTES)] && $::env(FLOW_PICTURE_ROUTES)}]
set hidden [expr {$routes ? {Metal1 TopMetal1 TopMetal2} : {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}}]
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
if {$routes} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
  lappend options -display_option [list "Instances/Physical/Fill cell" false]
}
save_image -width [expr {$routes ? 1200 : 2400}] {*}$options \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {Blockages/Placement true} \
  $picture
