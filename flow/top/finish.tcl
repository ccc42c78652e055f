# ============================================================================
# finish.tcl
# Top final database, netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage eco
source [file join $common_dir checks.tcl]
set ::clock_tree_built 1
read_constraints

check_placement -verbose
check_macros
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage final
write_verilog -remove_cells [lmap vt {L R SL} { string cat TAPCELL_ASAP7_75t_ $vt }] \
  [file join $build_dir final.v]

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
# Each corner reads the written parasitics again, because the extraction
# annotates the session's first corner only.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir final.spef]
foreach corner $::flow_corners {
  read_spef -corner $corner [file join $build_dir final.spef]
}

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew
report_design_area
