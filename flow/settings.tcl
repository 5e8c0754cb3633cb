# Ledsham-DMAP flow settings

# Views
set design_name dmap
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_slow_suffix _slow_1p08V_125C.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_fast_suffix _fast_1p32V_m55C.lib
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Macro roles: master, a word of the instance name (empty for a master used once), role
set macro_roles {
    {RM_IHPSG13_1P_256x48_c2_bm_bist {}          flux_table}
    {RM_IHPSG13_2P_256x32_c2_bm_bist hit_count   hit_count}
    {RM_IHPSG13_1P_256x16_c2_bm_bist {}          log_table}
    {RM_IHPSG13_2P_256x32_c2_bm_bist ring_bank_a ring_bank_a}
    {RM_IHPSG13_2P_256x32_c2_bm_bist ring_bank_b ring_bank_b}
    {RM_IHPSG13_1P_64x64_c2_bm_bist  codebook0   codebook0}
    {RM_IHPSG13_1P_64x64_c2_bm_bist  codebook1   codebook1}
    {RM_IHPSG13_1P_256x64_c2_bm_bist {}          llr_buffer}
}

# Floorplan
set target_utilization 0.50
set aspect_ratio 1.5
set core_width 2169.12
set core_height 1447.74
set core_margin 10.08
set site_width 0.48
set row_height 3.78
set west_strip_width 250.0
set monitor_slice_width 90.0
set monitor_stage_depth 220.0
set weighting_band_height 193.0
set log_table_strip_height 30.0
set slot_band_height 203.0
set macro_channel 30.0
set stack_channel 80.0
set macro_halo 10.0
set max_region_density 0.60
set pin_corner_keepout 20.0
set llr_pin_span 400.0
set test_pin_span 150.0
set register_pin_span 200.0
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set port_buffer_cell sg13g2_buf_2

# Scan
set scan_chains 17
set scan_max_length 600
set scan_chain_domains {lane_clk0 1 lane_clk1 1 lane_clk2 1 lane_clk3 1 reg_clk 1 core_clk 12}
set scan_strip_height 30.0

# Power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.6
set strap_pitch 20.16
set strap_offset 6.0
set supply_pin_layer TopMetal1
set supply_pin_width 2.8
set supply_pin_pitch 50.4
set chip_strap_pitch 100.8

# Placement
set place_density 0.60
set tie_share_distance 50.0
set tie_fanout 8
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4
set capacitance_factors {slow 1.12 fast 0.88}
set top_signal_layer Metal5
set max_wire_length 400
set repair_tns_percent 100
# Repair before routing aims this far past zero, for what detailed routing takes back
set setup_margin 0.15
# Slew and capacitance repair keeps this share of each limit (percent) for the routed wires,
# which came out longer than their estimates: 0.49 ns estimated against 0.65 ns extracted on one
# ring-bank input whose limit is 0.595 ns (the closure run record)
set repair_slew_margin 20
set repair_cap_margin 20

# Clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 150
set hold_margin 0.08

# Global routing
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
# A macro pin or a gate that a macro drives counts as protected by a diode on its net within this
# Manhattan distance (um) of it; otherwise it gets one. A diode for a macro pin goes about 12 um
# from it, beyond the halo. With a reach of 10 um, counted from the diode's first place, the
# second pass at global routing added 397 diodes to the first 820, and 415 of the 1,217 then lay
# 30 to 90 um from the nearest pin of their net, such as those under the flux table's data inputs.
set macro_diode_reach 40.0
# The last antenna repair, on the routed design, puts a diode beside every pin that comes within
# this share (percent) of a limit of check_antennas. Before it, the strict check of the GDS found
# gates at ratios of 200.0 to 201.2 against the limit of 200 on nets that check_antennas passed,
# one of them at 197.35 by its own measure (development run with diodes, before the timing ECO).
set antenna_ratio_margin 10

# Detailed routing and fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing report
set report_path_count 20
