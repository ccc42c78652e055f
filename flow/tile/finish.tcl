# ============================================================================
# finish.tcl
# Decode tile final database, netlist and parasitics
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc

check_placement -verbose
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $build_dir/idu_tile.odb
write_def     $build_dir/idu_tile.def
write_verilog -remove_cells [lmap vt {L R SL} { string cat TAPCELL_ASAP7_75t_ $vt }] $build_dir/idu_tile.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through the written file, so every
# corner reads it back, as sign-off does.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/idu_tile.spef
foreach corner $::flow_corners {
    read_spef -corner $corner $build_dir/idu_tile.spef
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew
report_design_area
