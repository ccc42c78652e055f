# ============================================================================
# idu_tile_func.sdc
# Decode tile constraints, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets idu_scan_free so that the shift paths of the inserted
# chains also get hold repair.
if {![info exists ::idu_scan_free] || !$::idu_scan_free} {
    # scan_en is held low for sign-off in this mode
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir idu_common.sdc]
source [file join $constraints_dir idu_tile_ports.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 600 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]
