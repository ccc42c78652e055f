# ============================================================================
# idu_common.sdc
# Uncertainty, derates and port electricals
# ============================================================================

# Sourced by every level and mode once its clocks and case analysis are set.
# Units are those of the ASAP7 Liberty files (ps, fF).

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# The limit applies at every corner and to every pin of the tree, buffers,
# gates and muxes as well as the register clock pins (Specification, section
# 6.1). The tree builder and repair read it from here.
set_max_transition -clock_path 80 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with idu_port_drivers at 0, because the driver of
# the clock port would otherwise be counted into every arc of the view.
if {![info exists ::idu_port_drivers] || $::idu_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
