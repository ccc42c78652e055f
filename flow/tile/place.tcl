# ============================================================================
# place.tcl
# Decode tile placement and scan stitching
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $build_dir/1_floorplan.odb
set ::idu_scan_free 1
read_sdc constraints/idu_tile_func.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

source flow/common/scan_stitch.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

# The fanout limit is a flow setting, not a constraint. It makes repair build
# a buffer tree for scan_en, which reaches every flop and clock gate.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# Every port gets its own buffer, so the top sees one known driver or load.
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def
