# ============================================================================
# settings.tcl  flow settings by stage
# ============================================================================
set design_name crediton_tcm

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib     $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set fast_lib     $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set typ_lib      $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set rc_script    $platform_dir/setRC.tcl

# The 512x32 views exist only in the PDK, so every SRAM view is read there.
set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
}
set sram_lefs      [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set sram_slow_libs [lmap master $sram_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]
set sram_fast_libs [lmap master $sram_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]
set sram_typ_libs  [lmap master $sram_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]

set site_name    CoreSite
set site_width   0.48
set row_height   3.78
set mfg_grid     0.005

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 8510
set abc_driver      sg13g2_buf_4
set abc_load_pf     0.006
set tie_high        {sg13g2_tiehi L_HI}
set tie_low         {sg13g2_tielo L_LO}
set tie_pattern     {^sg13g2_tie(hi|lo)$}
set tie_group       4
set kept_wrappers   {clock_gate sync_2ff reset_sync}

# Clock gates are instantiated, scan flops come from scan replacement and
# delay cells are left to hold repair. The platform bars the rest.
set dont_use_cells {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline that flow/floorplan.tcl builds. flow/check_floorplan.tcl holds
# the layout to the specification's own figures, not to these.
set target_utilization    0.52
set die_aspect_ratio      1.25

# Whole sites in x and whole rows in y, so that rows, sites and tracks
# share one origin
set core_margin_x         12.00
set core_margin_y         11.34

set routing_layer_min     Metal2
set routing_layer_max     Metal5

set pin_order_file        constraints/pin_order.cfg
set pin_layer(north)      Metal4
set pin_layer(west)       Metal3
set pin_width             0.26
set pin_length            0.80

# Macro keep-outs, um
set halo_pin_edge         6.0
set halo_other_edge       10.0

# Survivor channels are 112 um. At 65 um the global route overflowed at their
# mouths, and at 80 um the detailed router stalled at the upper mouth. At
# 96 um, in a 4-thread trial of run 009, the last global route overflowed by
# 22 along the upper channel's west mouth, where Metal3 and Metal5 carry
# every net into the channel, and the channel's length ran at 80 to 100% of
# its horizontal capacity.
set survivor_channel      112.0
set survivor_east_gap     40.0
set tone_channel          80.0
# The north strip is 270 um, not the first estimate of 190, because at 190
# the FEQ datapath spilled south of u_feq and its adder chains crossed the
# macro, each net going round its east end (8.4 ns over at global route).
set north_strip           270.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width            0.44
set tm1_width             6.0
set tm1_pitch             75.6
set tm1_offset            20.0
set tm2_width             10.0
set tm2_pitch             90.0
set tm2_offset            30.0
set sram_m5_width         2.5
set sram_m5_pitch         12.0
set sram_m5_offset        3.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# After placement the standard cells fill about 40% of the area that the
# macros and their keep-outs leave. At a density target of 0.60 the placer
# packed the upper survivor channel's west mouth to 90 to 107% of its
# routing capacity and left the north-east of the north strip empty.
set place_density         0.50
set scan_domains          {core_clk apb_clk}
set scan_chains_per_domain 4
set scan_band_height      20.0

# Spare cells for metal-only changes, in islands over the standard-cell
# area. Every cell must lie within 200 um of an island (Manhattan). The
# cover is planned at 180 um between sample points 20 um apart, which leaves
# room for a cell between samples. Islands keep out of channels narrower
# than spare_channel between two macros (the survivor and tone channels)
# and out of the band in front of each macro's pin edge, where run 011's
# congestion map was hottest, except where no other site reaches a cell.
# Two antenna diodes in each island serve the new routes of a metal-only
# change, which can add no diode of its own.
set spare_design_reach    180.0
set spare_sample_step     20.0
set spare_channel         150.0
set spare_pin_band        40.0
set spare_tie_fanout      8
set spare_mix {
    sg13g2_sdfrbpq_1 1
    sg13g2_nand2_1   2
    sg13g2_nand2b_1  1
    sg13g2_nor2_1    1
    sg13g2_inv_1     1
    sg13g2_o21ai_1   1
    sg13g2_a21oi_1   1
    sg13g2_buf_8     1
    sg13g2_antennanp 2
}

# The core reset is distributed by a planned tree (reset_tree.tcl), one
# cell per level from the leaves up.
set reset_net             rst_n
set reset_tree_buffers    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

# The flow's own data slew limit, under the kit's 2.5 ns at the slow
# corner. At sign-off of the routed layout, gates that the repair had left
# on nets detoured by routing reached 1.1 to 5.6 ns.
set flow_max_transition   1.0

# Capacity held back per layer in global routing. Metal2 keeps room for the
# pin access of every cell, and Metal4 and Metal5 carry no cell pins. With
# 0.65, 0.50 and 0.15 the placement overflowed by 3,138 in the gap east of
# u_delay and at the survivor channel mouths. With these values the detailed
# router still spends its last iterations in that gap.
set layer_adjustment      {Metal2 0.20 Metal3 0.10 Metal4 0.05 Metal5 0.05}

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Leaves of 7 keep one sink free under the fanout limit of 8 on every leaf.
# Trunk and branches are buf_8 with a repeater every 200 um, leaves buf_4
# (Specification, section 11.2): the builder's default of the root buffer
# in every branch put 768 buf_16 in release 1.1's tree.
set cts_cluster_size      7
set cts_cluster_diameter  60.0
set cts_buffer_distance   200.0
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_8
set cts_tree_buffer       sg13g2_buf_8
set cts_leaf_buffer       sg13g2_buf_4
set cts_split_buffer      sg13g2_buf_8

# SRAM clock pins lead their earliest neighbouring flop at the slow corner by
# about the advance, and by at least the margin. The reach is a wire length
# measured round the macros, and each micron of it adds the wire delay to a
# tap's arrival (ns/um): in run 009, taps behind 800 to 1,060 um of wire
# reached their macros 0.28 to 0.33 ns after the search's estimate.
set sram_clock_advance    0.40
set sram_tap_margin       0.05
set sram_tap_reach        200.0
set sram_tap_wire_delay   0.0003

set cts_setup_margin      0.05
set power_recovery_margin 0.30
set cts_hold_margin       0.06
set hold_delay_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers that get no global-route capacity over the macros, and the band
# along each macro's pin edge that keeps it for pin access, um
set macro_route_layers    {Metal1 Metal2 Metal3 Metal4}
set macro_pin_band        10.0

# The global route that detailed routing starts from must end without
# overflow.
set route_congestion_iterations 50

# Repair on global-route parasitics keeps margins for what detailed routing
# adds: in run 008, repair with no margin left the routed layout with slew
# and setup misses on every net that routing lengthened, and a hold margin
# of 0.03 ns left -0.016 ns at the fast corner.
set route_setup_margin    0.15
set route_hold_margin     0.06
set route_slew_margin     20
set route_cap_margin      20

# The router stops once clean, or after this many passes; the ECO stage
# takes what is left.
set route_end_iteration   24
set antenna_cell          sg13g2_antennanp
# Diodes go in on the global routes with a wide margin, so that the detours
# of detailed routing stay under the ratio, and at most one round follows
# detailed routing. In run 008 two rounds after routing took 93 minutes.
set antenna_ratio_margin  40
set antenna_rounds        1
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules             $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Repair on the flow's extraction of the routed layout, then detailed
# routing of the touched nets only. The hold margin covers the step from
# the flow's extraction to the sign-off's. The setup margin covers the
# reroute of the touched nets after the repair: at 0.05 ns, a trial of run
# 011 ended at -0.010 ns in the sign-off's slow corner.
set eco_setup_margin      0.10
set eco_hold_margin       0.03
set eco_end_iteration     12
