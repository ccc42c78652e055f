# ============================================================================
# settings.tcl
# Top floorplan, grid and routing settings
# ============================================================================

# Release 1.2 is rebuilt as it was released (FLOW_RELEASE=1.2). Later
# releases add spare cells.
set flow_release       [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.4"}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set site_name          asap7sc7p5t
set site_width         0.054
set row_height         0.270
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25.0

# ----------------------------------------------------------------------------
# Die and tile array
# ----------------------------------------------------------------------------
# Tile origins sit on a 0.192 um step, the common pitch of M4 and M6, so the
# pins of every copy land on the top's tracks. The row pitch is the step
# multiple nearest the tile height plus the channel width.
set tile_cell          idu_tile
set tile_rows          4
set track_step         0.192
set channel_width      5.000
set south_band         16.320
set north_band_min     16.400
set spine_width        72.036
if {[info exists ::env(TOP_SPINE_WIDTH)] && $::env(TOP_SPINE_WIDTH) ne ""} {
  set spine_width $::env(TOP_SPINE_WIDTH)
}
set edge_gap           0.540
set core_margin        0.540
set channel_max        10.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The north and south keep-out is at least half a channel, so no rows are left in
# the channels between tile rows.
set keepout_x          1.080
set keepout_y          2.700

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_ns      {M5 M7}
set pin_layers_we      {M4 M6}
set clock_pin_layer    M7
set north_ports        {clk rst_n fetch_* scan_in* scan_en test_mode}
set south_ports        {rename_* scan_out*}
set west_ports         {pclk presetn apb_*}
set pin_corner_gap     2.0
# From release 1.4 on every pin stays where release 1.2 put it.
set frozen_pins        [expr {$flow_release eq "1.2" ? "" : "pins_release_1_2.tcl"}]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set top_route_layer    M7
set supply_layers      {M8 M9}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Offsets are centres of the first strap from the die's south-west corner. A
# spacing of 0 spreads the two nets evenly over the pitch. The M5 pairs are
# centred on the spine, so both spine edges have a pair within 2.3 um.
#                      layer  width  spacing  pitch   offset
set grid_straps {
                       M5     0.120  0.072    5.400   centre
                       M6     0.288  0.096    5.400   1.350
                       M7     0.544  0        10.752  2.688
                       M8     2.000  0        6.250   4.688
                       M9     2.000  0        6.250   4.688
}
set via_cut_pitch      {M6 0.078 M8 0.114}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set bump_pitch         50.0
set bump_first         25.0
set bump_pad           16.0
set bump_point_step    2.5

# ----------------------------------------------------------------------------
# Grid drop estimate
# ----------------------------------------------------------------------------
#                      layer  ohms
set grid_resistance {
                       M1     1.268   M2  0.832   M3  0.654   M4  0.487
                       M5     0.463   M6  0.380   M7  0.401   M8  0.401   M9  0.401
                       V1    17.2     V2 17.2     V3 17.2     V4 11.8
                       V5    11.8     V6  8.2     V7  8.2     V8  6.3
}
set estimate_tile_mw   6.0
set estimate_top_mw    20.0
set estimate_volts     0.70

# ----------------------------------------------------------------------------
# Placement, scan and global route
# ----------------------------------------------------------------------------
set place_density      0.40
set spine_bus_pins     cand*
set spine_bus_ports    {fetch_instr* fetch_pc* fetch_slot_valid* fetch_valid}
set spine_bus_layers   M4-M7
set row_terms_cells    {u_compaction.g_row\[%d\].u_row/u_terms/}
set row_terms_strip    15.0
set max_fanout         24
set tile_scan_chains   4
# The tile's scan flops (run tile-4). The tile cuts them into chains of
# equal share, and the top's shares make every whole chain within one flop
# of the others. The target check traces the chains and judges the balance.
set tile_scan_flops    2598
set scan_strip         3.0
set scan_buffer        BUFx2_ASAP7_75t_R
set layer_adjustment   {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}

# The reset synchronizers' clear stages have no scan twin and stay out of
# the chains (Specification, section 5.4).
# Flops clocked from this cell are in the APB domain and end no chain.
set scan_apb_clock_source u_clock_reset.u_apb_clock_mux.*

set scan_exclusions    {u_clock_reset.u_core_reset_sync.release_*
                        u_clock_reset.u_apb_reset_sync.release_*}

# ----------------------------------------------------------------------------
# Clock tree, repair and fill
# ----------------------------------------------------------------------------
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew     15
# The tree builder balances the top's flops against each tile's insertion as
# the tile's timing view gives it. On the release 1.4 layouts that left the
# tiles about 15 ps (SS) and 6 ps (FF) ahead of the top's flops in the flat
# design, over the skew limits. The leaf buffer that drives each tile's
# clock pin alone is therefore taken one size down, from 24.8 to 35.5 ps.
set tile_clock_leaf    [expr {$flow_release eq "1.2" ? "" : "BUFx8_ASAP7_75t_R"}]
set setup_margin       0
set hold_margin        10
set fill_cells {
                       DECAPx10_ASAP7_75t_L  DECAPx6_ASAP7_75t_L  DECAPx4_ASAP7_75t_L
                       DECAPx2_ASAP7_75t_L   DECAPx1_ASAP7_75t_L  FILLER_ASAP7_75t_L
                       FILLERxp5_ASAP7_75t_L
                       DECAPx10_ASAP7_75t_R  DECAPx6_ASAP7_75t_R  DECAPx4_ASAP7_75t_R
                       DECAPx2_ASAP7_75t_R   DECAPx1_ASAP7_75t_R  FILLER_ASAP7_75t_R
                       FILLERxp5_ASAP7_75t_R
                       DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
                       DECAPx2_ASAP7_75t_SL  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL
                       FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Six groups in the north band (four by the counters east of the APB block,
# one at the APB block, one at the fetch pins), eight in the spine beside the
# tile rows' select strips, four in the south band over the rename pins.
set spare_cells         [expr {$flow_release ne "1.2"}]
set spare_group {
                        {nand2  NAND2xp5_ASAP7_75t_R  8}
                        {nor2   NOR2xp33_ASAP7_75t_R  8}
                        {inv    INVx1_ASAP7_75t_R     8}
                        {ao22   AO22x1_ASAP7_75t_R    12}
                        {buf    BUFx2_ASAP7_75t_R     4}
}
set spare_flops         2
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_row_width     6.0
set spare_counter_groups 4
set spare_north_pitch   8.0
set spare_south_groups  4
set spare_strip_gap     3.5
