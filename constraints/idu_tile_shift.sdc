# ============================================================================
# idu_tile_shift.sdc
# Decode tile constraints, scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode is high throughout scan shift and capture
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free on purpose, so that the shift paths and the capture
# paths are both checked for setup and hold.

source [file join $constraints_dir idu_common.sdc]
source [file join $constraints_dir idu_tile_ports.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains enter from the top's scan_in pins (4000 ps) over the spine.
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]
