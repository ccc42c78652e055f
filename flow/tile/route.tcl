# ============================================================================
# route.tcl
# Decode tile global and detailed routing
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/3_cts.odb
set ::idu_scan_free 1
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -congestion_report_file $build_dir/4_congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $build_dir/4_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build_dir/4_route_drc.rpt -verbose 0

# The kit has no antenna rules, so this confirms there is nothing to mend.
repair_antennas
check_antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $build_dir/4_route.odb
write_def $build_dir/4_route.def
