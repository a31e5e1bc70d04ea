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
set target_utilization    0.52
set utilization_tolerance 0.01
set die_aspect_ratio      1.25
set aspect_tolerance      0.005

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

# Survivor channels are 96 um. At 65 um the global route overflowed at their
# mouths, and at 80 um the detailed router stalled at the upper mouth.
set survivor_channel      96.0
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
set place_density         0.60
set scan_domains          {core_clk apb_clk}
set scan_chains_per_domain 4
set scan_band_height      20.0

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
set cts_cluster_size      7
set cts_cluster_diameter  60.0
set cts_buffer_distance   100.0
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer       sg13g2_buf_16
set cts_split_buffer      sg13g2_buf_8

# SRAM clock pins lead their earliest neighbouring flop at the slow corner by
# about the advance, and by at least the margin
set sram_clock_advance    0.40
set sram_tap_margin       0.05
set sram_tap_reach        200.0

set cts_setup_margin      0.05
set cts_hold_margin       0.06
set hold_delay_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global-route overflow let through to detailed routing. After the tree it
# was 63 to 158, on a few nets round the west end of u_feq.
set route_congestion_iterations 10
set route_overflow_limit  200
set route_hold_margin     0.03
# The router's later passes work only round its last markers and took ten
# minutes each at a stalled corner, so it stops after twelve and the
# closure stage reroutes the nets that are left.
set route_end_iteration   12
set antenna_cell          sg13g2_antennanp
set antenna_ratio_margin  20
set antenna_rounds        2
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules             $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Closure on the routed database
# ----------------------------------------------------------------------------
# The closure's router starts from a routed database, where its markers
# stopped falling after the fifth pass in the route stage.
set closure_hold_margin   0.05
set closure_end_iteration 5
