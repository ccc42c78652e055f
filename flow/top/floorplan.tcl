# ============================================================================
# floorplan.tcl
# Top die, tile array, keep-outs, pins and taps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog [require_file $::env(TOP_NETLIST) "top netlist"]
link_design idu_top
set ::idu_scan_free 1
read_constraints

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source [file join $common_dir scan_swap.tcl]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set tiles [tile_instances]
if {[llength $tiles] != 2 * $tile_rows} {
  error "expected [expr {2 * $tile_rows}] instances of $tile_cell, found [llength $tiles]"
}
set tile_master [[lindex $tiles 0] getMaster]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

proc on_step {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}
set tile_row_pitch [expr {round(($tile_height + $channel_width) / $track_step) * $track_step}]
foreach {name value step} [list tile_width $tile_width $site_width tile_height $tile_height $row_height \
                               south_band $south_band $track_step \
                               spine_width $spine_width $site_width edge_gap $edge_gap $site_width \
                               core_margin $core_margin $row_height] {
  if {![on_step $value $step]} {
    error "$name $value is not a whole number of $step um steps"
  }
}
set channel [expr {$tile_row_pitch - $tile_height}]
if {$channel < 0 || $channel > $channel_max || 2 * $keepout_y < $channel} {
  error "channel of $channel um between tile rows is outside 0 to $channel_max um or wider than the keep-outs"
}

set die_width  [expr {2 * $edge_gap + 2 * $tile_width + $spine_width}]
set array_top  [expr {$south_band + ($tile_rows - 1) * $tile_row_pitch + $tile_height}]
set die_height [expr {ceil(($array_top + $north_band_min) / $row_height - 1e-6) * $row_height}]
if {$edge_gap < $core_margin} {
  error "tiles must lie inside the core: edge gap $edge_gap um under the core margin $core_margin um"
}
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, row pitch %.3f um, channel %.3f um, north band %.3f um" \
        $die_width $die_height $tile_width $tile_height $tile_row_pitch $channel [expr {$die_height - $array_top}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
# Row k from the north holds slot 2k in the west column, mirrored so that its
# pins face the spine, and slot 2k+1 in the east column as drawn.
set west_x [expr {$edge_gap}]
set east_x [expr {$edge_gap + $tile_width + $spine_width}]
foreach inst $tiles {
  set name [$inst getName]
  if {![regexp {u_tile([0-9]+)$} $name -> slot] || $slot >= 2 * $tile_rows} {
    error "tile instance $name has no slot number"
  }
  set row [expr {$slot / 2}]
  set y   [expr {$south_band + ($tile_rows - 1 - $row) * $tile_row_pitch}]
  if {$slot % 2 == 0} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $keepout_x -halo_width_y $keepout_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc on_track {layer_name x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origin [lindex [$grid getGridX] 0]
  set pitch  [expr {[lindex [$grid getGridX] 1] - $origin}]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set x_dbu  [expr {round($x * $dbu)}]
  return [expr {($origin + round(double($x_dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
}

# Pins are frozen from release 1.2 on: a later release puts each pin where
# release 1.2's routed top has it, from the list written by make
# top-frozen-pins. Release 1.2 itself places them as below.
set spine_centre [expr {$die_width / 2.0}]
set north_low  [expr {$pin_corner_gap}]
set north_high [expr {$die_width - $pin_corner_gap}]
proc frozen_pin {name layer x0 y0 x1 y1 status} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pin $name is not a port of the top"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
  $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
}
if {$frozen_pins ne ""} {
  source [require_file [file join $flow_dir $frozen_pins] "frozen pin places"]
  set missing [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND} ? [$bterm getName] : [continue]}
  }]
  if {[llength $missing]} {
    error "[llength $missing] ports have no frozen place, first [lindex $missing 0]"
  }
} else {
  # The clock enters over the spine, where the root buffer and trunk stand.
  place_pin -pin_name clk -layer $clock_pin_layer \
    -location [list [on_track $clock_pin_layer $spine_centre] $die_height] -force_to_die_boundary

  set west_low   [expr {$array_top + $keepout_y}]
  set west_high  [expr {$die_height - $pin_corner_gap}]
  set_io_pin_constraint -pin_names [lsearch -all -inline -not [port_names $north_ports] clk] \
    -region top:$north_low-$north_high
  set_io_pin_constraint -pin_names [port_names $south_ports] \
    -region bottom:$north_low-$north_high
  set_io_pin_constraint -pin_names [port_names $west_ports] \
    -region left:$west_low-$west_high

  # The M7 straps run the full height and reach the north and south edges, so
  # no port may sit under one. Both nets share the pitch evenly.
  set strap_exclusions {}
  foreach {layer width spacing pitch offset} $grid_straps {
    if {$layer ne "M7"} {
      continue
    }
    set half [expr {$width / 2.0 + 0.2}]
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch / 2.0}]} {
      set low  [expr {max(0.0, $x - $half)}]
      set high [expr {min($die_width, $x + $half)}]
      lappend strap_exclusions -exclude top:$low-$high -exclude bottom:$low-$high
    }
  }

  place_pins -hor_layers $pin_layers_we -ver_layers $pin_layers_ns \
    -corner_avoidance $pin_corner_gap {*}$strap_exclusions
}

source [file join $flow_dir pdn.tcl]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each group is put where a late change is most likely to need gates. The
# places come from the pins, the tile array and the bands set above.
proc pin_centre {patterns} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name [port_names $patterns] {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
               [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

if {$spare_cells} {
  source [file join $common_dir spares.tcl]
  set place [list $spare_group $spare_flops $spare_flop]
  set half_group [expr {$spare_row_width / 2.0}]

  # north band: APB block at the west end, the counters east of it, fetch
  set north_y [expr {($array_top + $keepout_y + $die_height - $core_margin) / 2.0}]
  set apb_x   [expr {$core_margin + 1.0 + $half_group}]
  for {set index 0} {$index < $spare_counter_groups} {incr index} {
    spare_group_at north$index {*}$place [expr {$apb_x + ($index + 1) * $spare_north_pitch}] $north_y $spare_row_width
  }
  spare_group_at north$spare_counter_groups {*}$place $apb_x $north_y $spare_row_width
  lassign [pin_centre fetch_*] low high
  spare_group_at north[expr {$spare_counter_groups + 1}] {*}$place [expr {($low + $high) / 2.0}] $north_y \
    $spare_row_width

  # spine: inside each tile row's select strips, towards the flow control
  foreach inst [tile_instances] {
    regexp {u_tile([0-9]+)$} [$inst getName] -> slot
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$slot % 2 == 0} {
      set x [expr {[$box xMax] / double($dbu) + $keepout_x + $row_terms_strip + $spare_strip_gap + $half_group}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - $keepout_x - $row_terms_strip - $spare_strip_gap - $half_group}]
    }
    spare_group_at spine$slot {*}$place $x $row_y $spare_row_width
  }

  # south band: spread over the rename pins
  lassign [pin_centre rename_*] low high
  set south_y [expr {($core_margin + $south_band - $keepout_y) / 2.0}]
  for {set index 0} {$index < $spare_south_groups} {incr index} {
    set x [expr {$low + ($index + 0.5) * ($high - $low) / $spare_south_groups}]
    spare_group_at south$index {*}$place $x $south_y $spare_row_width
  }
  global_connect
}

write_stage floorplan
