# ============================================================================
# equiv_netlist.tcl
# Placed tile netlist without its scan outputs
# ============================================================================

# The chains drive scan_out, which the RTL ties low, so those ports are taken
# off this copy and off the reference. Taps carry no logic.

read_db $::env(EQUIV_DB)

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(EQUIV_NETLIST)
