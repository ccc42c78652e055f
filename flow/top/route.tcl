# ============================================================================
# route.tcl
# Top global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage cts
set ::idu_scan_free 1
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $build_dir route_congestion.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
eliminate_dead_logic
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $build_dir route_congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_route_layer \
  -output_drc [file join $build_dir route_drc.rpt] -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage route
