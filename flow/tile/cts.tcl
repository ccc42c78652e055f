# ============================================================================
# cts.tcl
# Decode tile timing repair and clock tree
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl

read_db $build_dir/2_place.odb
set ::idu_scan_free 1
read_sdc constraints/idu_tile_func.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Setup repair on the placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The root sits at the clk pin on the west edge. The tree is built from the
# strong buffers alone, on M4 to M6.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
detailed_placement

# The spare flops would stop the tree builder, so they go into their
# reserved sites only now.
if {$spare_cells} {
    source flow/common/spares.tcl
    spare_insert_flops $spare_flop
}

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_db $build_dir/3_cts.odb
