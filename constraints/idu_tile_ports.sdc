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
# F0 broadcast data from the fetch pins
# ----------------------------------------------------------------------------

# The fetch pins drive these straight down the spine, so the top's share is
# the far tile row's sum of the 470 ps pin delay, the run to row 3, the slot
# valid AND and the top tree's clock terms (Specification, section 6.4).
# Their hold fix lies with the top's nets, not with this view, which every
# instance shares and whose far row could not pay for hold buffers. The top
# pads the near rows until each pin meets this view's hold arcs with its own
# 10 ps margin, and the minimum here is the arrival that leaves.
set fetch_data [get_ports {instr[*] instr_valid next_instr[*] next_valid bundle_pc[*]}]
set_input_delay  {*}$outside -max 910 $fetch_data
set_input_delay  {*}$outside -min 30  $fetch_data

# ----------------------------------------------------------------------------
# F0 configuration and reset from top flops
# ----------------------------------------------------------------------------

# slot_index is tied at the top and has no path there.
set configuration [get_ports {fuse_en[*] crack_mode[*] rst_n slot_index[*]}]
set_input_delay  {*}$outside -max 700 $configuration
set_input_delay  {*}$outside -min 0   $configuration

# ----------------------------------------------------------------------------
# Resolver results into D3
# ----------------------------------------------------------------------------

set resolved [get_ports {fuse_first fuse_second}]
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
