# ============================================================================
# groute.tcl
# Top global route and congestion report
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage placed
set timed [read_constraints]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route is kept when it overflows, so that the congestion map shows where.
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file [file join $build_dir groute_congestion.rpt] \
  -guide_file [file join $build_dir groute.guide]

if {$timed} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
}

write_stage groute
