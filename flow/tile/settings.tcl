# ============================================================================
# settings.tcl
# Decode tile outline, utilization and grid settings
# ============================================================================

set tile_top     idu_tile

# Release 1.2 is rebuilt as it was released (FLOW_RELEASE=1.2). Later
# releases add spare cells and repair setup to the sign-off margin.
set flow_release [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.4"}]
set build_dir    [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/tile"}]
set synth_dir    build/synth/idu_tile
set netlist      $synth_dir/synth.v
if {[info exists ::env(TILE_NETLIST)]} {
    set netlist $::env(TILE_NETLIST)
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# With tile_sites and tile_rows at 0 the outline is derived from the netlist.
# They hold the frozen outline once the RTL is frozen.
set tile_sites          783
set tile_rows           235
set target_utilization  0.62
set aspect_ratio        1.5
set buffer_allowance    0.10
set site_width          0.054
set row_height          0.27
set margin_sites        10
set margin_rows         2
set scan_flop           SDFHx1_ASAP7_75t_R
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.018
set m5_strap_width      0.120
set m5_strap_pitch      3.6
set m5_strap_offset     2.7
set m6_strap_width      0.288
set m6_strap_pitch      10.8
set m6_strap_offset     2.7

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density       0.70
set setup_margin        0
# The last setup repair, on global routes, aims at the +10 ps sign-off
# margin with 2 ps for extraction. A margin in the earlier repairs resizes
# and swaps across the whole queue and ends lower.
set route_setup_margin  [expr {$flow_release eq "1.2" ? 0 : 12}]
set hold_margin         10

# Fill comes in every threshold, so that each gap matches its neighbours' implant.
set fill_cells {}
foreach vt {L R SL} {
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${size}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer   BUFx12f_ASAP7_75t_R
set clock_buffers       {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

set max_fanout          24
set scan_chains         4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group in each of six regions of the core, two columns by three rows.
set spare_cells         [expr {$flow_release ne "1.2"}]
set spare_group {
                        {nand2  NAND2xp5_ASAP7_75t_R  4}
                        {nor2   NOR2xp33_ASAP7_75t_R  4}
                        {inv    INVx1_ASAP7_75t_R     4}
                        {ao22   AO22x1_ASAP7_75t_R    6}
}
set spare_flops         1
set spare_flop          SDFHx1_ASAP7_75t_R
set spare_columns       2
set spare_rows          3
set spare_row_width     3.6
