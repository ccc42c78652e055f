# ============================================================================
# settings.tcl
# Top floorplan, grid and routing settings
# ============================================================================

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
# pins of every copy land on the top's tracks.
set tile_cell          idu_tile
set tile_rows          4
set track_step         0.192
set tile_row_pitch     90.048
set south_band         16.320
set north_band_min     16.400
set spine_width        50.004
set edge_gap           0.540
set core_margin        0.540
set channel_max        10.0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The north and south keep-out equals half a channel, so no rows are left in
# the channels between tile rows.
set keepout_x          1.080
set keepout_y          2.500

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
# Offsets are strap centres from the die's south-west corner.
#                      layer  width  pitch   offset
set grid_straps {
                       M5     0.120  10.800  2.700
                       M6     0.288  10.800  2.700
                       M7     0.544  10.752  2.688
                       M8     1.600  10.000  2.500
                       M9     1.600  10.000  2.500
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
# Placement and global route
# ----------------------------------------------------------------------------
set place_density      0.60
set layer_adjustment   {M2 0.50 M3 0.30 M4 0.25 M5 0.20 M6 0.20 M7 0.20}
