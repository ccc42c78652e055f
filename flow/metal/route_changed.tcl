# ============================================================================
# route_changed.tcl
# Routing of the changed nets with every other net held
# ============================================================================

# The session starts from the patched DEF, because the held nets are made
# special, which a session from the saved database does not survive. Every
# net that the stage did not change keeps its shapes as special wiring, so
# the router sees them as fixed and cannot move them, clock nets included.
set level $::env(METAL_LEVEL)
if {$level eq "top"} {
  source flow/top/load.tcl
  uplevel #0 [list source flow/common/setup.tcl]
  read_lef $::env(TILE_LEF)
  uplevel #0 [list source flow/top/settings.tcl]
} else {
  source flow/tile/settings.tcl
  source flow/common/setup.tcl
}

set stage_dir $::env(METAL_DIR)
read_def [file join $stage_dir patched.def]
set block [ord::get_db_block]

set changed [dict create]
set file [open [file join $stage_dir changed_nets.txt]]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal: changed net $name is not in the patched DEF"
  }
  dict set changed $name 1
}
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held 0
set held_shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special wiring ($held_shapes shapes), [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists layer_adjustment]} {
  foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file [file join $stage_dir route_congestion.rpt]

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [file join $stage_dir route_drc.rpt] -verbose 1

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "metal: changed nets without wiring after the route: $unrouted"
}
write_def [file join $stage_dir routed_changed.def]
