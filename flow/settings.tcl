# kit
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology and cell views, which sign-off reads the DEF with, so that the
# generated vias of the grid name rules that it knows, and its cell Liberty, which sign-off times with.
# The kit's own cell Liberty is a later revision whose wider pin capacitance ranges read data paths about
# 4 % slower, so repairs against it overshoot.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set cell_lib_root $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_root/sg13g2_sram/lef/$master.lef
}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# floorplan
set site CoreSite
set target_utilization 0.48
set utilization_tolerance 0.02
set target_aspect 1.9
set min_aspect 1.8
set max_aspect 2.2
set min_core_height 1200.0
set max_die_area 0.0
set outline_file flow/outline.tcl

# tracks and routing layers
set track_x_pitch 0.48
set track_y_pitch 0.42
set bottom_routing_layer Metal1
set top_routing_layer Metal5

# macro spacing
set macro_halo 20.0
set pin_edge_keepout 4.0
set back_to_back_gap 10.0
set min_pin_channel 150.0

# macro table: name, hierarchical instance, master, column, orientation, north to south
set macro_table {
  E0 u_egress.u_e0     RM_IHPSG13_2P_512x32_c2_bm_bist west   R0
  F0 u_packer.u_f0     RM_IHPSG13_2P_512x32_c2_bm_bist west   MX
  S  u_detector.u_state RM_IHPSG13_2P_512x32_c2_bm_bist west   R0
  T  u_detector.u_thr   RM_IHPSG13_1P_512x16_c2_bm_bist west   MX
  E1 u_egress.u_e1     RM_IHPSG13_2P_512x32_c2_bm_bist east   R0
  F1 u_packer.u_f1     RM_IHPSG13_2P_512x32_c2_bm_bist east   MX
  D2 u_fft.u_d2        RM_IHPSG13_2P_256x32_c2_bm_bist east   R0
  H  u_framer.u_hist   RM_IHPSG13_2P_512x32_c2_bm_bist east   MX
  P  u_spans.u_rec     RM_IHPSG13_1P_64x64_c2_bm_bist  centre R0
  D1 u_fft.u_d1        RM_IHPSG13_2P_256x32_c2_bm_bist centre MX
  D0 u_fft.u_d0        RM_IHPSG13_2P_256x32_c2_bm_bist centre R0
}

# macros at the centre strip's end of their tier
set inner_end_macros {T}

# centre macros whose side gaps carry the routes past them, kept free of cells
set channel_mouth_macros {P}

# centre and column macros whose pin edges face opposite ways beside each other, with the space between them kept
# free of cells from this far below the lower pin edge to this far above the higher one
set corner_gap_macros {D0 H}
set corner_gap_depth 40.0

# centre macros whose slots against a column macro, up to this width, are kept free of cells
set passage_macros {}
set passage_width 200.0
set passage_rows_removed 0

# share of a column's spare height that each of its channels takes, by the macro below the channel
set channel_shares {}

# centre strip bands, from the north edge to P and from the south edge to D0. P has its pins down, so that the
# band above it holds little more than the egress output registers. With P's pins up under a 150 um band, every
# route between the band and the rest of the strip had to pass the gaps of 131 and 148 um beside P. The input
# band is 240 um so that the twiddle multiplier of FFT stage 6 fits under D0. In a 200 um band it stood east of
# D0 and D1 and pushed that of stage 2 under D0's east end, where the bus and the DDC inputs pass.
set egress_band_height 60.0
set input_band_height 240.0
set centre_stack_offset 0.0

# bus corridor and pins
set bus_corridor_centre 100.0
set bus_corridor_height 130.0
set bus_pin_layer Metal5
set bus_pin_pitch 0.84
set edge_pin_layer Metal4
set edge_pin_pitch 9.6
set pin_width 0.2
set pin_length 1.0

# power grid
set rail_width 0.44
set macro_strap_width 1.6
set macro_strap_pitch 12.6
set supply_strap_width 4.0
set supply_strap_pitch 50.4
set supply_strap_offset 12.6
set ir_drop_limit_pct 3.0
set feed_points signoff/ifc_sources.toml

# scan
set scan_chain_count 6
set scan_cell_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set sync_first_stage_regexp {(^|\.)[^.]*sync[^.]*\.stage1(\[[0-9]+\])?(\$.*)?$}
set scan_band_height 20.0
set scan_out_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# aggregation stages
set agg_rows 36
set agg_column_spacing 1.5
set agg_west_offset 6.0
set agg_first_stage_offset 0.0

# placement
set placement_density 0.58
set region_density_limit 0.65
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# spare cells for a metal-only change: clusters of logic on a diamond lattice whose reach is the row pitch,
# the sequential kinds in every other cluster of every other row, clusters with two flip-flops beside the
# registers of each control unit, one for every 300 of them, and more clusters where a placed cell is still
# out of reach
set spare_cluster {
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 1 sg13g2_xor2_1 2
  sg13g2_mux2_1 2 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1 sg13g2_tiehi 1
}
set spare_sequential {sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1}
set spare_control_sequential {sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1}
set spare_tie sg13g2_tielo
set spare_tie_fanout 7
set spare_clock_gate sg13g2_slgcp_1
set spare_clock_port clk_core
set spare_cluster_rows 4
set spare_reach 150.0
set spare_sequential_reach 400.0
set spare_drift 15.0
set spare_pitch_x 220.0
set spare_pitch_y 110.0
set spare_search_radius 100.0
set spare_control_units {u_regs u_ring u_packer u_detector u_spans}
set spare_own_clock_units {u_ring}
set spare_control_registers 300
set spare_cover_pin_edges 0

# timing report
set ocv_derate 0.05

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_fanout 8
set small_clock_buffer sg13g2_buf_4
set sram_clock_advance 0.4
set sram_clock_tolerance 0.05
set sram_clock_segment 250.0
set sram_clock_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set hold_margin 0.1
set port_buffer sg13g2_buf_4
set gate_delay_stages 4
set gate_delay_buffer sg13g2_buf_4

# global route
# share of each layer held back from global routing for the detailed router
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set routed_setup_margin 0.1
# the fill took 0.09 to 0.11 ns from the worst setup paths of trial layouts, so the stage on the unfilled layout
# aims above that
set eco_setup_margin 0.15
set eco_stage_limit 0.8
set eco_buffer sg13g2_buf_4

# finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}

# a derivative's own settings over the revisions'
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) ne ""} {
  source flow/$::env(FLOW_DERIVATIVE)/settings.tcl
}
