# paths
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mtd"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/mtd/synth/mtd.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/mtd.sdc"}]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set history_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set coef_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$history_master.lef $sram_dir/lef/$coef_master.lef]
set rc_script flow/rc.tcl
set site CoreSite

# the SRAM fast view is characterized at -55 C, the cells at -40 C
set corners {slow fast}
set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${history_master}_slow_1p08V_125C.lib \
  $sram_dir/lib/${coef_master}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${history_master}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${coef_master}_fast_1p32V_m55C.lib]

set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# run
set threads 8
set flow_mode flow
set flow_max_transition 1.5
# the Liberty's default_max_transition and default_max_fanout, which sign-off checks
set liberty_max_transition 2.5074
set max_fanout 8

# floorplan
# outline fixed at RTL freeze: placed cell area and macro area over the core at 52 % utilization
set utilization 0.52
set core_width 4220.16
set core_height 1273.86
set core_margin_x 4.80
set core_margin_y 3.78
set history_gap 10.0
set group_gap 20.0
set pair_gap 50.0
set macro_halo 4.0
# row pieces narrower than this are dropped: those beside the coefficient banks lie between two
# halos with no TopMetal1 strap over them, and their rails would float
set min_row_width 15.0

# west to east in each row: three history slots, the pair, three history slots
set north_history_slots {0 1 2 3 4 5}
set south_history_slots {6 7 8 9 10 11}
set north_pair 0
set south_pair 1

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2}
set pin_min_distance 0.96

# tracks on the cell grid, not the platform's
set track_pitch_x 0.48
set track_pitch_y 0.42

# scan
set scan_chains 8
set scan_clock_mixing no_mix
# set to 1 with the stitching stage, so that the floorplan check requires the chains
set scan_stitched 0

# power grid
set rail_width 0.44
set top_strap_width 2.20
# straps every ten rows: the drop is mostly along the Metal1 rails and grows with the square of the
# pitch, and at twenty rows it reached 1.9 % of the supply, over the block's 1.5 % budget
set top_strap_pitch 37.80
set top_strap_offset 13.60
set macro_strap_width 2.00
set macro_strap_spacing 2.00
set macro_strap_pitch 20.00
set macro_strap_offset 4.00

# placement
# the target density follows the free rows: cells over free area, plus a margin for repair
set place_density_margin 0.15
# margins before routing: the estimate's optimism against sign-off's extraction (run correlation-1)
set setup_margin 0.25
set tns_end_percent 100

# regions by data flow
set bank_band_height 30.24
set region_gap 7.56
set pocket_half_width 400.0
set gap_mouth_depth 151.2
set port_window_half_width 80.0
set control_width 300.0
set row_buffer sg13g2_buf_4
set row_buffer_output X

# spare cells: staggered rows of clusters over the spine reach every register within 150 um
# by a Manhattan route, each cluster moved by at most the shifts to the emptiest spot
set spare_pitch_x 180.0
set spare_pitch_y 170.0
set spare_edge 15.0
set spare_shift_x 10.0
set spare_shift_y 5.0
set spare_reach 150.0

# scan stitching
set scan_band_height 40.0
set scan_out_buffer sg13g2_buf_2
set scan_sync_first_stage {*.stage1_q_reg}

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
# the SRAM clock pins are grouped in pairs of neighbours, not across the row
set cts_macro_cluster_size 2
set cts_macro_cluster_diameter 150
set cts_buffer_distance 100
set hold_margin 0.15
set hold_buffer_percent 20

# global routing
set clock_min_routing_layer Metal2
# reserving Metal2 for pin access shortens detailed routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50
set route_slew_margin 10
set route_cap_margin 10
set route_setup_margin 0.20
set route_hold_margin 0.10
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed routing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_end_iteration 64
set antenna_route_rounds 2
set rcx_rules $platform_dir/rcx_patterns.rules
# sign-off's via resistances, and its spread of the nominal rules' capacitance
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_corner_scale {slow 1.12 fast 0.88}

# timing ECO on the routed database
set eco_hold_margin 0.08

# a metal-only change routes below the trunk's Metal5 and the grid's top metals
set change_top_layer Metal4
