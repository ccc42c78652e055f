# ============================================================================
# views.tcl
# Top timing view of one corner and abstract
# ============================================================================

# One corner a session, as for the tile, so that each view keeps its own
# clock-to-output.
set view_corner $::env(VIEW_CORNER)
set ::flow_corners [list $view_corner]

source [file join [file dirname [info script]] load.tcl]

set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]

read_stage final
set ::clock_tree_built 1
set ::idu_port_drivers 0
read_constraints
read_spef [file join $build_dir final.spef]

write_timing_model -library_name idu_top_$view_corner [file join $view_dir idu_top_$view_corner.lib]

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir idu_top.lef]
}
