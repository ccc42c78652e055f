# ============================================================================
# pdn.tcl
# Decode tile power grid, M1 to M6
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The supply pins are the M6 straps, which the top reaches from its M7 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins {M6}

# rails
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins

# straps
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset -spacing 0.072
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset -spacing 0.096

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
