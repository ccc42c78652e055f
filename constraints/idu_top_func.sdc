# ============================================================================
# idu_top_func.sdc
# Top level constraints, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1176  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode low selects pclk for the APB flops and the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets idu_scan_free so that the shift paths of the inserted
# chains also get hold repair.
if {![info exists ::idu_scan_free] || !$::idu_scan_free} {
    # scan_en is held low for sign-off in this mode
    set_case_analysis 0 [get_ports scan_en]
}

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

# scan chains, static in this mode
set_input_delay  {*}$outside -max 470 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# APB clock interface
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously into their synchronizers.
# The bound of one core period keeps the release skew across the clear stage
# small; hold has no meaning on an asynchronous assertion.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The configuration handshake and its held data cross from pclk to clk, the
# acknowledge, counter capture and core reset status cross back. Each request
# is synchronized by two flops and the held data is stable while it is read,
# so only the skew between data and request is bounded (one core period).
# Hold is not checked between asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
