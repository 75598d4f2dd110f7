# CORE GRID
# Rails reach the vertical stripes through stacked vias. The horizontal
# stripes form a grid of their own, because the grid builder takes the first
# layer above the rails for their only link and would search the whole core
# for channels to repair.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $stripe_layer_vertical -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
# The stripes run to the die edge: stopped at the last rail, the top
# stripe's vias to TopMetal1 were cut short and overlapped the rail's own.
add_pdn_stripe -grid core_grid -layer $stripe_layer_vertical -width $stripe_width_vertical \
  -pitch $stripe_pitch_vertical -offset $stripe_offset_vertical -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $stripe_layer_vertical]

# STRIPE GRID
# Each horizontal stripe is centred on a rail of its own net (VDD on odd row
# boundaries, VSS on even ones), so the stacked vias from the rails never
# cross a stripe of the other net.
set stripe_spacing [expr {3 * $row_height - $stripe_width_horizontal}]
define_pdn_grid -name stripe_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid stripe_grid -layer $stripe_layer_horizontal -width $stripe_width_horizontal \
  -pitch $stripe_pitch_horizontal -spacing $stripe_spacing -offset $row_height -starts_with POWER
add_pdn_connect -grid stripe_grid -layers [list $stripe_layer_horizontal $stripe_layer_vertical]

# SRAM GRID
# The macros' upright Metal4 supply pins meet the horizontal stripes.
define_pdn_grid -name sram_grid -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list Metal4 $stripe_layer_horizontal]
pdngen
