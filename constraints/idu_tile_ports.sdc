# ============================================================================
# idu_tile_ports.sdc
# Decode tile boundary budgets on clk
# ============================================================================

# Each delay is the share of the 1141 ps setup window (1176 ps less 35 ps of
# uncertainty) that the top takes on the far side of the pin. Specification,
# section 6, derives every figure from the top's paths.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# F1 broadcast into the tile input register
# ----------------------------------------------------------------------------

set broadcast [get_ports {rst_n slot_index[*] row_valid instr[*] instr_valid
                          next_instr[*] next_valid bundle_pc[*] fuse_en[*]
                          crack_mode[*]}]
set_input_delay  {*}$outside -max 700 $broadcast
set_input_delay  {*}$outside -min 0   $broadcast

# ----------------------------------------------------------------------------
# Top registers into D3 and the clock gates
# ----------------------------------------------------------------------------

set resolved [get_ports {decode_hold fuse_first fuse_second}]
set_input_delay  {*}$outside -max 400 $resolved
set_input_delay  {*}$outside -min 0   $resolved

# ----------------------------------------------------------------------------
# D1 results to the resolver
# ----------------------------------------------------------------------------

set d1_results [get_ports {pair_cand uop_count[*] crack}]
set_output_delay {*}$outside -max 941 $d1_results
set_output_delay {*}$outside -min 0   $d1_results

# ----------------------------------------------------------------------------
# Candidates to the compaction network
# ----------------------------------------------------------------------------

set cand_uop [get_ports {cand0_uop0[*] cand0_uop1[*] cand0_base[*] cand0_increment[*]
                         cand1_uop0[*] cand1_uop1[*] cand1_base[*] cand1_increment[*]}]
set_output_delay {*}$outside -max 791 $cand_uop
set_output_delay {*}$outside -min 0   $cand_uop

# ----------------------------------------------------------------------------
# Queue head advance (single-cycle loop)
# ----------------------------------------------------------------------------

# take_pop comes from a flop of the top's window, one spine crossing away.
# take_load is rename_ready (530 ps outside the top) repeated up the spine
# (365 ps), and leaves the tile 135 ps to its head flops plus their setup.
# Both arrive at least 60 ps after the clock, because the top drives them
# over the spine. The hold fix of these short paths then lies with the top
# and takes no time from their setup inside the tile.
set loop_inputs [get_ports {take_pop[*] take_load}]
set_input_delay  {*}$outside -max 600 [get_ports take_pop[*]]
set_input_delay  {*}$outside -max 975 [get_ports take_load]
set_input_delay  {*}$outside -min 60  $loop_inputs
