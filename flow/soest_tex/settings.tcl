set design soest_tex
set corners {slow}

# floorplan
set band_utilization 0.54
set band_height 729.54
set channel 30.0
set core_margin 40.0
set keepout_width_share 0.2
set keepout_height_share 0.5
set site CoreSite
set scan_cell sg13g2_sdfrbp_1
set plain_flops {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
set tie_cells {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set unscanned_clocks {jtag_tck}

# blocks and memories by master, instance name and the side that their pins face
set sector_master sector
set sector_count 4
set track_store {RM_IHPSG13_1P_256x64_c2_bm_bist u_track_store.* south}
set pixel_table {RM_IHPSG13_1P_256x48_c2_bm_bist u_roi_former.* south}
set macro_halo 4.0
set macro_spacing 40.0

# pins
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}
set south_pins {strip*}
set west_pins {trk_* scan_* jtag_*}
set east_pins {roi_*}
set north_pins {clk rst_n}
set north_pin_span 100.0

# power grid
set rail_width 0.44
set ring_width 10.0
# TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um (the kit's
# recommended rule TM2.bR): the ring's sides, and the straps beside the ring's step
set wide_space 5.0
set ring_spacing $wide_space
set ring_offset 4.0
set top_strap_width 6.0
set top_strap_pitch 90.0
set band_strap_width 6.0
set macro_strap_width 2.2
set macro_strap_pitch 20.0
# feed taps on the ring's TopMetal2 sides, x and y in microns: three on the north side at a sixth, a half and
# five sixths of its length west of the keep-out, three on the south side in the middle of the channels
set power_taps_vdd {
  {TopMetal2 598.61 2186.16} {TopMetal2 1716.14 2186.16} {TopMetal2 2833.67 2186.16}
  {TopMetal2 1089.12 17.58} {TopMetal2 2153.28 17.58} {TopMetal2 3217.44 17.58}
}
set power_taps_vss {
  {TopMetal2 598.61 2171.16} {TopMetal2 1716.14 2171.16} {TopMetal2 2833.67 2171.16}
  {TopMetal2 1089.12 32.58} {TopMetal2 2153.28 32.58} {TopMetal2 3217.44 32.58}
}

# routing
set signal_layers {Metal2 TopMetal1}
set clock_layers {Metal2 Metal5}
set top_signal_layer TopMetal1

# placement
set place_density 0.62
set scan_clocks {clk trk_clk}
set scan_chains_clk {16 17 18 19}
set scan_chains_trk_clk {20}
set scan_band 30.0
set sync_first_stage {*stage\[0\]*}

# spare cells: one cluster's mix, a cluster in each bin of the grid that holds logic and two where it is dense
set spare_cells {sg13g2_sdfrbp_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_o21ai_1 1
  sg13g2_a21oi_1 1 sg13g2_xnor2_1 1 sg13g2_inv_1 2 sg13g2_buf_4 1}
set spare_tie sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_region band
set spare_memories RM_IHPSG13_*
set spare_pitch 140.0
set spare_sparse_share 0.25
set spare_dense_share 1.5
set spare_distance 300.0
set spare_reach_margin 60.0
set spare_clock clk
set spare_clock_gate sg13g2_slgcp_1
set spare_gate_flops 8
# the IDCODE's version bits, each a tie high and a tie low of which its net takes one
set revision_cells {u_jtag_tap.u_revision.g_bit?0?.* u_jtag_tap.u_revision.g_bit?1?.* u_jtag_tap.u_revision.g_bit?2?.*
  u_jtag_tap.u_revision.g_bit?3?.*}

# clock tree and the repairs after it, at both corners
set timing_corners {slow fast}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
# the sectors' clock pins lie up to 2.5 mm from the clock port, and the top's registers wait for the sectors'
# own insertion delay behind them, so the trunk takes long steps to reach them early
set clock_buffer_distance 1100
set clock_max_slew 0.15
# a memory's clock leads the registers that take its read data by this much at every corner
set memory_clock_lead 0.05
set memory_clock_buffer sg13g2_buf_8
# Estimates read long nets faster than extraction does. The clock gate of the match lanes stands high in the
# tree, so its enable, driven from the merge across the band, has 1.8 ns less than a register path, and
# extraction read that path 0.12 ns slower than the estimates. Setup repair keeps 0.3 ns in hand.
set setup_margin 0.3
# sign-off's spread of wire capacitance about the extracted value at the slow and fast corners
set capacitance_spread {slow 1.12 typ 1 fast 0.88}
set hold_margin 0.1

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set remote_layers {Metal5 TopMetal1}
set global_route_slack_limit -0.1
# the repair on extracted wires reads them without sign-off's extra capacitance at the slow corner, which
# costs up to 0.4 ns on the late paths that long wires and weak drivers make, so it keeps 0.6 ns in hand
set routed_setup_margin 0.6
# and at the fast corner sign-off's 12% less capacitance took 0.04 ns off the hold slack that the repair read
set routed_hold_margin 0.16
# and for the same reason its capacitance limits keep sign-off's 12% in hand at that corner
set routed_cap_margin 12
set antenna_margin 20
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
