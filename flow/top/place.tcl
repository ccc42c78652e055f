# ============================================================================
# place.tcl
# Top global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage floorplan
set timed [read_constraints]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
if {$timed} {
  global_placement -timing_driven -routability_driven -density $place_density
  estimate_parasitics -placement
  repair_design
} else {
  global_placement -routability_driven -density $place_density
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Tiles and supplies
# ----------------------------------------------------------------------------
foreach inst [tile_instances] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "tile [$inst getName] moved during placement: [$inst getPlacementStatus]"
  }
}

global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Timing at placement
# ----------------------------------------------------------------------------
if {$timed} {
  estimate_parasitics -placement
  check_setup -verbose -unconstrained_endpoints > [file join $build_dir place_unconstrained.rpt]
  if {[file size [file join $build_dir place_unconstrained.rpt]] > 0} {
    error "unconstrained endpoints at placement, see place_unconstrained.rpt"
  }
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 > [file join $build_dir place_timing.rpt]
}
report_design_area

write_stage placed
