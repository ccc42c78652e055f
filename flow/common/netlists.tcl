# ============================================================================
# netlists.tcl
# Final netlist with and without physical-only cells
# ============================================================================

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
read_db $::env(NETLIST_DB)

# A master whose pins are all supplies (taps, fill, decaps) is physical-only.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            set term
        }]
        if {[llength $signal_pins] == 0} {
            lappend physical_only [$master getName]
        }
    }
}

set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        incr removed
    }
}
puts "netlists: [llength [[ord::get_db_block] getInsts]] instances, $removed of them physical-only"

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT).v
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)_physical.v
