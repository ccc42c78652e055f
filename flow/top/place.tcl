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
