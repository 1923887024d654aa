# Tracker flow settings

# Design
set top mlt_tracker
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set grade_dir [expr {[info exists ::env(GRADE_BUILD)] ? $::env(GRADE_BUILD) : "build/grade"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Corners
# The SRAM fast views are characterised at -55 C, the cells at -40 C.
set corners {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set corner_name(typical) typ_1p20V_25C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typical) typ_1p20V_25C

# Synthesis
set clock_period_ps 7350
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dly* sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
set utilization 0.52
# Port buffers, tie cells, repair, the clock tree and hold buffers add this share to the synthesized cell area
# with scan flops. It was measured on the RTL frozen at d21d017 with release 1.3's flow: 994,126 um2 of routed
# cells over 844,346 um2 (runs/area-02.rst).
set route_growth 1.1774
# Core outline fixed for the RTL frozen at d21d017, width and height in um:
# (844,346 um2 x 1.1774 + 481,354 um2) / 0.52 at 1.5:1, rounded up to the 0.48 um site and the 3.78 um row
set frozen_core {2063.52 1375.92}
set aspect_ratio 1.5
# Die fixed with the core, width and height in um
# The chip sees the die, so the die itself is 1.5:1. The core is kept, and the margins take up the rest:
# 10.08 um (21 sites) at each side and 13.20 um in all between south and north.
set frozen_die {2083.68 1389.12}
set site CoreSite
set macro_channel 100.0
set macro_halo 6.0
set pin_layer_vertical Metal2
set pin_order_file flow/mlt_tracker/pin_order.txt
# The front end abuts the south-west edge and cannot route over the block, so the peak stream and the core clock
# and reset keep release 1.2's positions, in um from the die's south-west corner, whatever the outline.
set peak_pin_span {118.01 1049.36}
set clock_pin_span {1079.36 1099.36}

# Scan
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_pose}

# Spare cells
# Each module holds enough for one counter or compare bit, a two-way select and one register, from cells that the
# design already uses. The diodes stay open, because a diode cannot be added in metal.
set spare_module_cells {
    flop_a sg13g2_sdfrbpq_1 flop_b sg13g2_sdfrbpq_1
    nand2_a sg13g2_nand2_1 nand2_b sg13g2_nand2_1 nor2_a sg13g2_nor2_1 nor2_b sg13g2_nor2_1
    nand3 sg13g2_nand3_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
    inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 buf sg13g2_buf_4 diode_a sg13g2_antennanp diode_b sg13g2_antennanp
}
# A staggered lattice of these pitches, in um, puts every point within spare_lattice_reach of a module, and the
# 10 um left to the 200 um rule covers legalisation.
set spare_row_pitch 190.0
set spare_module_pitch 380.0
set spare_lattice_reach 190.0
# The lattice's first point, in um from the core's south-west corner, leaves the fewest modules to add beside the
# memories on this floorplan
set spare_lattice_origin {38.0 -38.0}
set spare_channel_span 300.0
set spare_units {parser u_peak_parser config u_config_regs label u_label_output matcher u_greedy_matcher}

# Power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 12.0

# Placement and repair
set place_density 0.62
# Tied pins of one polarity share a tie cell within this distance of the group's first pin, in um
set tie_distance 40.0
set routing_layers Metal2-Metal5
set hold_margin 0.03
# Slew and capacitance are repaired with margin, because the extracted wires load the drivers more than the
# estimates of placement and global route do.
set slew_margin 30
set cap_margin 20
# Hold slack kept at the memories' address and data inputs at the fast corner, beyond the clock's own uncertainty.
set memory_hold_margin 0.2

# Clock tree
# The tree builder takes sg13g2_buf_4 as its leaf buffer: eight register clock pins and a 60 um cluster load it
# with about 35 fF, which it drives within the typical transition target below, and its 3.7 fF input is a fifth
# of sg13g2_buf_16's. The levels above use sg13g2_buf_8, also at the branch points and the root, because each
# drives a few leaf inputs and at most 300 um of wire. The flow's own buffers start at sg13g2_buf_4. The sizing
# stage then enlarges any buffer whose loads miss the transition targets, and no level is made smaller than the
# builder built it, which would undo its balance. The builder adds no balancing loads: the skew limit is met
# without them once the clock gates are balanced.
set clock_layers Metal4-Metal5
set clock_root_buffer sg13g2_buf_8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_tree_buffer sg13g2_buf_8
set clock_sink_buffer sg13g2_buf_4
set clock_leaf_buffer sg13g2_buf_4
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_balancing_loads 0
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 300
set clock_skew_limit 0.6
set clock_insertion_limit 2.7
set memory_clock_lead 0.15
# Sizing targets at every clock pin: the grade's 0.25 ns at the slow corner and sign-off's 150 ps at the typical
# one, each less the flow's 30% margin for the extracted wires
set clock_slew_target(slow) 0.175
set clock_slew_target(typical) 0.105

# Extraction
# The platform's rules hold one typical corner. The kit's max and min rule sets for LibreLane, extracted on this
# layout, give these ratios to their nominal set, and they scale the typical extraction at each corner.
set rc_scale(slow) {-res_factor 1.03 -cc_factor 1.11 -gndc_factor 1.14}
set rc_scale(fast) {-res_factor 0.97 -cc_factor 0.89 -gndc_factor 0.87}

# Global route
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
