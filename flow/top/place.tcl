# ============================================================================
# place.tcl
# Top placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage floorplan
source [file join $common_dir checks.tcl]
set ::idu_scan_free 1
set timed [read_constraints]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Layers of the spine buses
# ----------------------------------------------------------------------------
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# The candidate buses and the fetch broadcast cross the spine, and on the
# lower layers every 50 um or so of them needs a repeater. They are held to
# the upper layers, whose resistance is a third to a half of M2 and M3.
set spine_nets {}
foreach inst [tile_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && [string match $spine_bus_pins [[$iterm getMTerm] getName]]} {
      lappend spine_nets [$net getName]
    }
  }
}
foreach port [get_ports $spine_bus_ports] {
  lappend spine_nets [get_full_name [get_nets -of_objects $port]]
}
if {$spine_bus_layers ne "" && [llength $spine_nets] > 0} {
  set_net_routing -layers $spine_bus_layers [get_nets $spine_nets]
  puts "spine buses: [llength $spine_nets] nets on $spine_bus_layers"
}

# ----------------------------------------------------------------------------
# Select network beside its tile row
# ----------------------------------------------------------------------------
# Left free, the placer gathers the whole select network in the middle of the
# spine, so every candidate bit runs over 100 um to its loads. Each tile
# row's AND-OR terms keep a module of their own through synthesis and are
# held in two strips of the spine along the row's tile pins. The ORs that
# carry the row sums south and the window stay free in the middle of the
# spine (Specification, section 8.2).
set row_box {}
foreach inst [tile_instances] {
  regexp {u_tile([0-9]+)$} [$inst getName] -> slot
  set row [expr {$slot / 2}]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    dict set row_box $row west [expr {[$box xMax] + round($keepout_x * $dbu)}]
  } else {
    dict set row_box $row east [expr {[$box xMin] - round($keepout_x * $dbu)}]
  }
  dict set row_box $row low  [$box yMin]
  dict set row_box $row high [$box yMax]
}
set row_cells {}
for {set row 0} {$row < $tile_rows} {incr row} {
  set region [odb::dbRegion_create [ord::get_db_block] compaction_row$row]
  set west  [dict get $row_box $row west]
  set east  [dict get $row_box $row east]
  set low   [dict get $row_box $row low]
  set high  [dict get $row_box $row high]
  set strip [expr {round($row_terms_strip * $dbu)}]
  odb::dbBox_create $region $west $low [expr {$west + $strip}] $high
  odb::dbBox_create $region [expr {$east - $strip}] $low $east $high
  set group [odb::dbGroup_create $region compaction_row$row]
  set prefix [format $row_terms_cells $row]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "no cell of the select network's tile row $row is named $prefix*"
  }
  lappend row_cells $count
}
puts "select network rows: [join $row_cells {, }] cells held beside tile rows 0 to [expr {$tile_rows - 1}]"

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------
set place_options [list -routability_driven -density $place_density]
if {$timed} {
  lappend place_options -timing_driven
}
global_placement {*}$place_options

source [file join $flow_dir scan_stitch.tcl]
global_connect

global_placement -incremental {*}$place_options

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
# The fanout limit is a flow setting, so that repair builds a buffer tree for
# scan_en, which reaches every flop of the top.
# Every switching port gets a buffer of its own, as in the tile, so that the
# chip sees one known driver or load at each pin.
# test_mode is held by case analysis, which repair passes by, yet its net
# runs from the north edge to every tile and to the clock mux. Its buffers
# are therefore built with the case analysis lifted, and then it is set again.
if {$timed} {
  set_max_fanout $max_fanout [current_design]
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  buffer_ports -inputs -outputs
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------
foreach inst [tile_instances] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "tile [$inst getName] moved during placement: [$inst getPlacementStatus]"
  }
}
check_macros
check_supplies
if {$timed} {
  check_constraints
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 > [file join $build_dir place_timing.rpt]
}
report_design_area

write_stage placed
