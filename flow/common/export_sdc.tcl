# ============================================================================
# export_sdc.tcl
# Constraints of one level and mode, written out flat
# ============================================================================

# The committed constraints source helpers and settings from outside the
# project. The hand-off gets them resolved against the final netlist, with
# the clock tree propagated, one file a mode.
set ::flow_corners {slow}
source flow/common/setup.tcl

read_db $::env(EXPORT_DB)
if {[info exists ::env(EXPORT_LIBS)]} {
    foreach lib $::env(EXPORT_LIBS) {
        read_liberty $lib
    }
}
set ::clock_tree_built 1
read_sdc $::env(EXPORT_SDC)
write_sdc -no_timestamp $::env(EXPORT_OUT)
