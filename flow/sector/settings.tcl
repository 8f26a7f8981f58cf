set design sector
set corners {slow}

# floorplan
set utilization 0.52
set aspect_ratio 1.3
set core_margin 7.56
set site CoreSite
set scan_cell sg13g2_sdfrbp_1
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}

# macros by master, instance name and the side that their pins face
set u_bank {RM_IHPSG13_2P_256x32_c2_bm_bist u_bank_u.* north}
set v_bank {RM_IHPSG13_2P_256x32_c2_bm_bist u_bank_v.* south}
set geometry_table {RM_IHPSG13_1P_256x64_c2_bm_bist u_geometry.* south}
set macro_halo 4.0
set macro_spacing 40.0
# place of the v bank in the height left between the u bank and the table, 0 at the south
set v_bank_share 0.6

# pins
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set south_pins {strip_u_* strip_v_*}
set north_pins {clk rst_n packet_rst_n sector_id* masked evt_admit u_hdr_* v_hdr_* pt_* cfg_* cfg_up_* ecc_* bist_*}
set west_pins {scan_*}

# power grid
set rail_width 0.44
set macro_strap_width 2.2
set macro_strap_pitch 20.0
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# placement
set place_density 0.60
set scan_chains 4
set scan_band 30.0
set sync_first_stage {*stage\[0\]*}

# spare cells: one cluster's mix, a cluster in each bin of the grid that holds logic and two where it is dense
set spare_cells {sg13g2_sdfrbp_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1
  sg13g2_a21oi_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 2 sg13g2_buf_4 1}
set spare_tie sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_region core
set spare_memories RM_IHPSG13_*
set spare_pitch 220.0
set spare_sparse_share 0.25
set spare_dense_share 1.5
set spare_distance 300.0
set spare_reach_margin 60.0
set spare_clock clk
set spare_clock_gate sg13g2_slgcp_1
set spare_gate_flops 8
set revision_cells {}

# clock tree and the repairs after it, at both corners
set timing_corners {slow fast}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# a clock gate drives one buf_8, which then drives its group, and sinks hang in groups of up to eight on a buf_4
set clock_root_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_buffer_distance 500
set clock_max_slew 0.15
# a memory's clock leads the registers that take its read data by this much at every corner
set memory_clock_lead 0.05
set memory_clock_buffer sg13g2_buf_8
# sign-off times the slow corner with 1.12 times the extracted capacitance, which took 0.18 ns off
# the worst path, so setup repair keeps that much in hand
set setup_margin 0.2
set hold_margin 0.1
# sign-off's spread of wire capacitance about the extracted value at each corner
set capacitance_spread {slow 1.12 typ 1 fast 0.88}

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set global_route_slack_limit -0.1
# the repair on extracted wires reads them without sign-off's 12% more capacitance at the slow corner, which
# cost 0.23 ns on a path whose net goes round the v bank (0.25 pF behind a nand2_2), so it keeps that share of the
# limits and 0.7 ns in hand
set routed_setup_margin 0.7
set routed_cap_margin 12
set antenna_margin 20
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
