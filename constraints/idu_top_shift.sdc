# ============================================================================
# idu_top_shift.sdc
# Top level constraints, scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts every chain on clk. pclk is not defined, because
# test_mode moves the APB flops onto clk through the clock mux.
create_clock -name clk -period 10000 [get_ports clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode high selects clk for the APB flops and bypasses both reset
# synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free on purpose. Both the shift paths and the capture
# paths, including the handshake between the APB and core registers that is
# synchronous on the muxed clock here, are then checked for setup and hold.

source [file join $constraints_dir idu_common.sdc]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fetch bundle
set fetch_inputs [get_ports {fetch_valid fetch_instr[*] fetch_pc[*] fetch_slot_valid[*]}]
set_input_delay  {*}$outside -max 470 $fetch_inputs
set_input_delay  {*}$outside -min 0   $fetch_inputs
set_output_delay {*}$outside -max 590 [get_ports fetch_ready]
set_output_delay {*}$outside -min 0   [get_ports fetch_ready]

# rename slots
set rename_outputs [get_ports {rename_valid rename_slot_valid[*] rename_uop[*]}]
set_input_delay  {*}$outside -max 530 [get_ports rename_ready]
set_input_delay  {*}$outside -min 0   [get_ports rename_ready]
set_output_delay {*}$outside -max 590 $rename_outputs
set_output_delay {*}$outside -min 0   $rename_outputs

# APB, clocked by clk in this mode
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$outside -max 4000 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# resets, synchronous to the tester in this mode
set_input_delay  {*}$outside -max 4000 [get_ports {rst_n presetn}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_n presetn}]

# scan chains
set_input_delay  {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0    [get_ports scan_out[*]]
