# DESIGN
set design_name moraine_fmt
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/syn/moraine_fmt.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "constraints/shift.sdc"}]
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# KIT
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set kit_dir $pdk_root/ihp-sg13g2/libs.ref
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2
# The platform's LEF, which the sign-off reads the DEF with; the kit's
# technology LEF names its TopMetal1 via rule differently
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Corner name, cell library suffix, SRAM library suffix; the SRAMs are
# characterised at -55 C for the fast corner
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set rc_script $platform_dir/setRC.tcl
# Resistance of one cut in ohms, the technology LEF's, which the sign-off
# extracts with. The RC script sets a tenth of it, and extraction reads the
# cuts' resistance from the database.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set site_name CoreSite
set site_width 0.48
set row_height 3.78

# FLOORPLAN
# Utilization is counted with every flop as its scan twin, so that the
# share holds at global placement of the scan netlist; the tolerance leaves
# room for the sizing that timing-driven placement does.
set target_utilization 0.52
set utilization_tolerance 0.02
# The table size trial places netlists that may overfill the outline
if {[info exists ::env(FLOW_UTILIZATION_TOLERANCE)]} {
  set utilization_tolerance $::env(FLOW_UTILIZATION_TOLERANCE)
}
set aspect_ratio 4.0

# The core {width height} in microns, fixed at RTL freeze (8c3e661)
set frozen_core {3728.16 929.88}
# Margins in whole sites and whole rows from the die origin
set core_margin_x 10.08
set core_margin_y 11.34
set halo_channel 12.0
# The kit's DRC: SRAM edge metal against an abutted SRAM, and SRAM edge wells
# within 1.8 um of a cell's well
set macro_spacing 4.8
set halo_side 4.8
set nrz_gap 161.28

# Registers of the read channel's clock gather between and above the elastic
# buffers by the pins and macro ports alone; a region for them, or for the
# hazard table under the north gap, cost the core clock 0.4 to 3.5 ns at
# placement. The check holds them within this height above the buffers.
set rc_logic_clock rc_clk
set rc_logic_reach 250.0

# Macros by master and instance path; the first match of each pattern, in
# natural order of the path, takes the next slot.
set macro_bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_desc_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_buffer_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macro_write_buffer_pattern "*u_ebw*"
set macro_read_buffer_pattern "*u_ebr*"
set north_orientation R0
set south_orientation MX

# PINS
set pin_prefix_north {bm_}
set pin_prefix_south {nrz_}
set pin_prefix_west {reg_ core_clk cpu_clk rc_clk core_rst_n cpu_rst_n rc_rst_n scan_}
set pin_prefix_east {bc_}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_corner_clearance 20.0
set frozen_pin_placement flow/pins_1_3_1.tcl

# TRACKS AND LAYERS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layer_min Metal1
set signal_layer_max Metal5
set forbidden_layers {TopMetal2}

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set stripe_layer_horizontal Metal5
set stripe_width_horizontal 1.8
set stripe_pitch_horizontal 22.68
set stripe_layer_vertical TopMetal1
set stripe_width_vertical 3.2
# A rail reaches a stack to a TopMetal1 stripe of its net within 37.8 um. At
# the workload's power the drop is under 1 mV; the 12.9 % once read at this
# pitch came from the tool's default activity on the CRC trees (grid study).
# The offset keeps the stripes clear of the row ends beside the macros.
set stripe_pitch_vertical 75.6
set stripe_offset_vertical 37.8
set slow_supply 1.08
set nominal_supply 1.2

# SCAN
set scan_swap_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chain_clocks {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 cpu_clk
  7 rc_clk
}
# The fields' reset delay flops are held clear whenever the cpu reset is
# released, and in shift mode too, so they could not pass a chain's bits
set scan_chain_exclude {
  u_clock_reset.cpu_fields_delay[0]$_DFF_PN0_
  u_clock_reset.cpu_fields_delay[1]$_DFF_PN0_
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_row_height 40.0
# Free registers of a clock join chains in groups by place, as a gate's
# registers do; a gate holds 2 to 106 registers, 16 at the median
set scan_free_group_size 32
set scan_free_group_gap 40.0
# The enable tree's buffers start at the smallest size and grow until the
# slew at their loads meets this aim at the slow corner on placement
# estimates, well under the kit's 2.507 ns limit for the routes to come
set scan_enable_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set scan_enable_slew 1.0
set scan_enable_trunk_step 800.0

# TIE CELLS
# Each tie cell serves at most the kit's fanout limit of loads, grouped by
# place; a gap this wide between loads always splits a group
set tie_cells {sg13g2_tiehi high sg13g2_tielo low}
set tie_fanout 8
set tie_gap 40.0

# SPARE CELLS
# Groups of spares for metal-only ECOs, inserted after global placement.
# Every instance of a group is named with the prefix, so that the checks can
# count spares apart.
set spare_prefix spare_
# Kind, master and count in each group: the scan flop, gates and buffer that
# the netlist uses most, with the tree's clock buffer and the clock gate
set spare_mix {
  flop         sg13g2_sdfrbpq_1 2
  nand2        sg13g2_nand2_1   2
  nor2         sg13g2_nor2_1    2
  inv          sg13g2_inv_1     2
  xnor2        sg13g2_xnor2_1   2
  mux2         sg13g2_mux2_1    1
  oai21        sg13g2_o21ai_1   1
  aoi21        sg13g2_a21oi_1   1
  buffer       sg13g2_buf_2     2
  clock_buffer sg13g2_buf_8     1
  clock_gate   sg13g2_slgcp_1   1
}
# Flops and the clock gate are tied low, so that the flops stay in reset and
# take no clock; the gates' inputs are tied high. Each tie net keeps one load
# of the fanout limit free for the constants that an ECO needs.
set spare_sequential_kinds {flop clock_gate}
set spare_tie_loads 7
# A group centre every pitch {x y} in microns over the rows, where its
# footprint clears the macros and their keep-outs
set spare_pitch {310.0 230.0}
set spare_footprint {48.0 15.12}
# More groups beside the register file, the checker and the read buffer,
# each spot taking this many at this spacing in x
set spare_spots {
  register_file u_regs.*
  checker       u_checker.*
  read_buffer   u_ebr.u_sram.u_macro
}
set spare_spot_groups 2
set spare_spot_step 64.0
# Spare area against standard-cell area, in percent
set spare_share_range {1.0 2.0}
# A spare flop joins a clock tree, its reset and the scan enable by metal at
# a net with a free load under the fanout limit, directly at a leaf or a
# level up through the group's clock buffer or buffer; a clock net must have
# no gate above it. A group serves the clocks that have a register within
# spare_serve, and the check holds it within each tree's reach of such a
# net. Resets and the enable are timed as data, the enable in shift at
# scan_clk, so they may take a longer wire through the group's buffer.
set spare_serve 150
set spare_reach {clock 200 reset 700 scan_enable 250}

# PLACEMENT
set place_density 0.60
set place_seed 1
# The framer's bank header registers feed three bank selects (send, log and
# the CRC feed) and, through the last, the CRC's word matrix. At the target
# density the placer packed that logic into one spot of about 170 by 230 um
# with twice the block's pins per gcell, where global routing overflowed.
# Padding each of its cells by this many sites, left and right, on a mean
# width of 6.1 sites spreads it over half as much area again.
set header_registers {
  u_framer.g_bank*.lba* u_framer.g_bank*.format*
  u_framer.g_bank*.band_seq* u_framer.g_bank*.write_count*
}
set header_logic_padding {1 2}

# TIMING
set ocv_derate 0.05
# Corners that repairs see after the tree; typical is timed in reports only
set repair_corners {slow fast}
set report_corners {slow typ fast}
# Cells that no repair or tree may add: clock gates, latches, three-state
# drivers, the bus keeper and plain flops (every flop is a scan flop)
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_decap_* sg13g2_fill_*
}

# PORTS
set port_buffer sg13g2_buf_4
set port_buffer_skip {scan_mode scan_en}

# CLOCK TREE
set tree_clocks {core_clk cpu_clk rc_clk}
set tree_reference_clock core_clk
# IHP's fanout limit of 8 holds on clock nets too
set tree_cluster_size 8
set tree_buffer_distance 1500
set tree_max_skew 0.2
set tree_balance_buffer sg13g2_buf_4
set macro_clock_pins {A_CLK B_CLK}
# An SRAM clock pin's own buffer, up to 600 um from its pin
set macro_clock_buffer sg13g2_buf_8
# SRAMs whose read paths bind are clocked ahead of their registers' mean
# arrival, from a tree buffer that many ns early less the new buffer's delay
set macro_early_tap {u_track_buffer.g_bank*}
set macro_early_lead 0.1
set macro_tap_delay 0.1
set macro_tap_window 0.2
set insertion_delay_limit 2.7
set skew_limit 0.6
# A gate clocks its registers through a subtree of its own, 0.55 to 0.75 ns
# at the slow corner for 64 registers; until the tree stands its enable is
# timed against a clock that much early
set clock_gate_cell sg13g2_slgcp_1
set gate_early_arrival 0.75

# ROUTING
# Capacity held back on each layer at global routing. Metal1 carries the
# rails and the cells' pins; Metal2 is kept light because crowding it slows
# detailed routing most.
set routing_adjustments {
  Metal1 0.80
  Metal2 0.65
  Metal3 0.50
  Metal4 0.15
  Metal5 0.15
}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules

# TIMING REPAIR
# Hold into the SRAMs needs a margin that survives extraction
set hold_margin 0.1
# The ECO stage carries the margin on the hold uncertainty and aims its
# repair this far under zero; the constraints' hold uncertainty of every clock
set hold_repair_aim -0.001
set clock_hold_uncertainty 0.05
# Setup is repaired to a margin: with the cuts' true resistance the routed
# block read 0.2 ns less on the framer's spread header selects than global
# routing did, and the repair at zero left +0.10 ns
set setup_margin 0.2
# Input ports take more: the sign-off timed their hold lower than the flow
# by up to 0.034 ns in the functional mode and 0.066 ns in shift at the fast
# corner, where paths between registers differ by 0.007 ns at the median.
# The repair stages read each minimum input delay lower by this, by mode.
set port_hold_margin {func 0.04 shift 0.07}
# Hold uncertainty between core_clk and cpu_clk in the repairs: the
# constraints' 0.05 ns and 0.28 ns that the top may spend as skew between
# the two clock pins. With the repair margin of 0.1 ns the sign-off's
# slack between them stays over 0.355 ns, so that the skew table keeps
# release 1.3.1's 0.305 ns allowance after its 0.05 ns margin; at 0.2 ns
# revision 2's first layout left 0.212 ns.
set domain_hold_clocks {core_clk cpu_clk}
set domain_hold_uncertainty 0.33
# The routed block is timed at the sign-off's extraction corners, the
# nominal capacitance scaled by these factors
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
