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

read_db $build_dir/idu_tile.odb
set ::clock_tree_built 1
set ::idu_port_drivers 0
read_sdc constraints/idu_tile_func.sdc
read_spef $build_dir/idu_tile.spef

write_timing_model -library_name idu_tile_$view_corner $build_dir/idu_tile_$view_corner.lib

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/idu_tile.lef
}
