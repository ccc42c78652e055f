# ============================================================================
# views.tcl
# Decode tile timing view of one corner and abstract
# ============================================================================

# One corner a session, from the constraints without port drivers, so that
# each view keeps its own clock-to-output and no driver enters its arcs.
set view_corner $::env(VIEW_CORNER)
set ::flow_corners [list $view_corner]

source flow/tile/settings.tcl
source flow/common/setup.tcl

set final_stem [expr {[info exists ::env(VIEW_FINAL)] ? $::env(VIEW_FINAL) : "$build_dir/idu_tile"}]
set view_sdc   [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/idu_tile_func.sdc"}]
set view_dir   [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]

read_db $final_stem.odb
set ::clock_tree_built 1
set ::idu_port_drivers 0
read_sdc $view_sdc
read_spef $final_stem.spef

write_timing_model -library_name idu_tile_$view_corner $view_dir/idu_tile_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/idu_tile.lef
}
