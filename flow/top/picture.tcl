# ============================================================================
# picture.tcl
# Layout and congestion pictures of the top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz] 0]
read_def $::env(PICTURE_DEF)
source $platform/setRC.tcl

set die   [[ord::get_db_block] getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set scale [expr {[lindex $area 3] / $::env(PICTURE_HEIGHT)}]

set image [file join $::env(TOP_BUILD) $::env(PICTURE_NAME).png]
gui::fit

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if {$::env(PICTURE_KIND) eq "layout"} {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -resolution $scale $image
}

if {$::env(PICTURE_KIND) eq "routed"} {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -area $area -resolution $scale $image
}

# The cells that an ECO added, highlighted on the placed cells without wires
if {$::env(PICTURE_KIND) eq "eco"} {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name eco_* -highlight 0
  save_image -area $area -resolution $scale $image
}

# The spare-cell groups on the placed cells without wires. Each group is
# marked by a placement blockage made in this session only, which shows at
# a small scale where the cells themselves do not.
if {$::env(PICTURE_KIND) eq "spares"} {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  set frame [expr {round([lindex $area 3] / 80.0 * $dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_tielo_0 [$inst getName]]} {
      set box [$inst getBBox]
      odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $frame}] [expr {[$box yMin] - $frame}] \
        [expr {[$box xMin] + $frame}] [expr {[$box yMin] + $frame}]
    }
  }
  select -type Inst -name spare_* -highlight 0
  save_image -area $area -resolution $scale $image
}

# After a metal-only change: the spares left in one colour, the spares that
# the allocation table names in another, and the changed nets in a third.
if {$::env(PICTURE_KIND) eq "metal"} {
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
  set file [open $::env(PICTURE_ALLOCATION)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "cell\t*" $line]} {
      continue
    }
    set name [lindex [split $line "\t"] 0]
    select -type Inst -name $name -highlight 4
    lappend boxes [[[ord::get_db_block] findInst $name] getBBox]
    foreach pin [split [lindex [split $line "\t"] 6] " "] {
      set net [lindex [split $pin =] 1]
      if {$net ne "-" && ![string match spare_* $net]} {
        select -type Net -name $net -highlight 2
        foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
          lappend boxes [[$iterm getInst] getBBox]
        }
      }
    }
  }
  close $file
  save_image -area $area -resolution $scale $image

  # the changed region alone, 3 um around every used spare and every cell
  # on a changed net
  set margin 3.0
  set zoom [list 1e9 1e9 -1e9 -1e9]
  foreach box $boxes {
    lassign $zoom x1 y1 x2 y2
    set zoom [list [expr {min($x1, [$box xMin] / double($dbu) - $margin)}] \
                   [expr {min($y1, [$box yMin] / double($dbu) - $margin)}] \
                   [expr {max($x2, [$box xMax] / double($dbu) + $margin)}] \
                   [expr {max($y2, [$box yMax] / double($dbu) + $margin)}]]
  }
  save_image -area $zoom -resolution [expr {([lindex $zoom 3] - [lindex $zoom 1]) / 800.0}] \
    [file join $::env(TOP_BUILD) $::env(PICTURE_NAME)_zoom.png]
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# The heat map needs routing data in this session, so the placed design is
# routed again here, with the settings of the flow's global route.
if {$::env(PICTURE_KIND) eq "congestion"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 5 -verbose
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -resolution $scale $image
}

exit
