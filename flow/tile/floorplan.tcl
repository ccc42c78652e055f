# ============================================================================
# floorplan.tcl
# Decode tile outline, scan swap, pins, taps and grid
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_verilog $netlist
link_design $tile_top
if {[info exists ::env(TILE_TOOL_SETTINGS)] && $::env(TILE_TOOL_SETTINGS) ne ""} {
    source $::env(TILE_TOOL_SETTINGS)
}

set ::idu_scan_free 1
read_sdc constraints/idu_tile_func.sdc

# ----------------------------------------------------------------------------
# Outline from the netlist area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set scan_area [master_area [[ord::get_db] findMaster $scan_flop]]
set tap_area  [master_area [[ord::get_db] findMaster $tap_cell]]

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# The taps depend on the row count, so the outline is found in a few rounds.
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]
set sites $tile_sites
set rows  $tile_rows
if {$sites == 0 || $rows == 0} {
    set rows 300
    for {set round 0} {$round < 4} {incr round} {
        set taps_per_row [expr {int(ceil(($sites ? $sites * $site_width : 60.0) / (2.0 * $tap_distance))) + 2}]
        set needed [expr {($cell_area * (1.0 + $buffer_allowance) + $rows * $taps_per_row * $tap_area) / $target_utilization}]
        set a $aspect_ratio
        set b [expr {-(2.0 * $margin_y + 2.0 * $aspect_ratio * $margin_x)}]
        set c [expr {4.0 * $margin_x * $margin_y - $needed}]
        set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
        set sites [expr {int(ceil($width / $site_width))}]
        set rows  [expr {int(ceil($aspect_ratio * $sites * $site_width / $row_height))}]
    }
}
set die_width  [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]
set core_box   [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "outline: %d sites by %d rows, %.3f by %.3f um" $sites $rows $die_width $die_height]
puts [format "outline: %d flops counted as %s, cell area %.1f um2 with scan" $flop_count $scan_flop $cell_area]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/tile/pins.tcl

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source flow/tile/pdn.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each group stands at the centre of its region, so no gate of the tile is
# more than about 15 um from one, and the west column's groups stay clear of
# the pin edge's buffers.
if {$spare_cells} {
    source flow/common/spares.tcl
    set core [$block getCoreArea]
    set region_width  [expr {double([$core dx]) / $spare_columns / $dbu}]
    set region_height [expr {double([$core dy]) / $spare_rows / $dbu}]
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set x [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $region_width}]
            set y [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $region_height}]
            spare_group_at region[expr {$row * $spare_columns + $column}] $spare_group $spare_flops $spare_flop \
                $x $y $spare_row_width
        }
    }
    global_connect
}

# ----------------------------------------------------------------------------
# Outline report and views
# ----------------------------------------------------------------------------

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
puts [format "utilization: %.1f%% of %.1f um2 before clock and repair buffers" [expr {100.0 * $placed_area / $core_area}] $core_area]

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
write_abstract_lef -bloat_occupied_layers $build_dir/idu_tile_floorplan.lef
