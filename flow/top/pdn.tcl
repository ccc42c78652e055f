# ============================================================================
# pdn.tcl
# Top power grid and bump feed points
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell areas and the upper mesh
# ----------------------------------------------------------------------------
define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
set die_centre [expr {[[[ord::get_db_block] getDieArea] xMax] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach {layer width spacing pitch offset} $grid_straps {
  if {$offset eq "centre"} {
    set offset [expr {fmod($die_centre - ($width + $spacing) / 2.0, $pitch)}]
  }
  set options [list -width $width -pitch $pitch -offset [expr {$offset - $core_margin}]]
  if {$spacing > 0} {
    lappend options -spacing $spacing
  }
  add_pdn_stripe -grid top_grid -layer $layer {*}$options
}

add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch [dict get $via_cut_pitch M6]
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch [dict get $via_cut_pitch M8]

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps. The top's M7 straps cross them
# and take vias, at the wider cut pitch that V6 spacing needs.
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells $tile_cell
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch [dict get $via_cut_pitch M6]

pdngen

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Bump (i, j) sits at (25 + 50i, 25 + 50j) um and is VDD where i + j is even.
# Each one feeds the M9 straps of its own net under its pad, at points on a
# 2.5 um step, for the sign-off power analysis and the project's own maps.
proc strap_centres {net layer_name} {
  set centres {}
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $centres
}

set die         [[ord::get_db_block] getDieArea]
set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width   [expr {[$die xMax] / double($dbu)}]
set die_height  [expr {[$die yMax] / double($dbu)}]
set half_pad    [expr {$bump_pad / 2.0}]
set bump_layer  [lindex $supply_layers end]
set feed        [dict create VDD {} VSS {}]
set bumps       {}
for {set i 0} {$bump_first + $i * $bump_pitch < $die_width} {incr i} {
  for {set j 0} {$bump_first + $j * $bump_pitch < $die_height} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$bump_first + $i * $bump_pitch}]
    set bump_y [expr {$bump_first + $j * $bump_pitch}]
    set points 0
    foreach strap [strap_centres $net $bump_layer] {
      lassign $strap x y_low y_high
      if {abs($x - $bump_x) > $half_pad} { continue }
      for {set y [expr {$bump_y - $half_pad}]} {$y <= $bump_y + $half_pad + 1e-6} {set y [expr {$y + $bump_point_step}]} {
        if {$y < $y_low || $y > $y_high} { continue }
        dict lappend feed $net [list $bump_layer $x $y]
        incr points
      }
    }
    if {$points == 0} {
      error "bump $i,$j ($net at $bump_x, $bump_y) has no $bump_layer strap of its net under its pad"
    }
    lappend bumps [list $i $j $net $bump_x $bump_y $points]
  }
}

set toml [open [file join $build_dir power_sources.toml] w]
puts $toml "# Bump feed points of idu_top: layer, x, y in um from the die's south-west corner"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set items {}
  foreach point [dict get $feed $net] {
    lassign $point layer x y
    lappend items [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  puts $toml "sources.$net = \[\n  [join $items ",\n  "]\n\]"
}
close $toml

set table [open [file join $build_dir bumps.tsv] w]
puts $table "i\tj\tnet\tx_um\ty_um\tfeed_points"
foreach bump $bumps {
  puts $table [join $bump "\t"]
}
close $table
puts "bumps: [llength $bumps], feed points VDD [llength [dict get $feed VDD]] VSS [llength [dict get $feed VSS]]"
