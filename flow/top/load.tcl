# ============================================================================
# load.tcl
# Kit, tile views and design loading for the top stages
# ============================================================================

set flow_dir    [file dirname [file normalize [info script]]]
set common_dir  [file normalize [file join $flow_dir .. common]]
set build_dir   [file normalize $::env(TOP_BUILD)]
set project_dir [file normalize [file join $flow_dir .. ..]]

set_thread_count $::env(TOP_THREADS)

proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "missing $what: '$path'"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Kit and tile views
# ----------------------------------------------------------------------------
# The common setup reads the LEF views only into an empty database, so a stage
# that starts from a saved one keeps its own. The top's settings come after
# it, because they widen the routing layers to M7.
proc read_views {} {
  set fresh [expr {[[ord::get_db] getTech] eq "NULL"}]
  uplevel #0 [list source [require_file [file join $::common_dir setup.tcl] "kit setup"]]
  if {$fresh} {
    read_lef [require_file $::env(TILE_LEF) "tile abstract"]
  }
  if {$::env(TILE_VIEWS) ne ""} {
    foreach corner $::flow_corners {
      read_liberty -corner $corner [require_file $::env(TILE_VIEWS)_$corner.lib "tile timing view"]
    }
  }
  uplevel #0 [list source [file join $::flow_dir settings.tcl]]
  set_dont_use $::dont_use_cells
}

# The layout tool's own repair settings are kept with the tool and applied
# once the design is loaded, which every stage does before its constraints.
proc read_constraints {} {
  if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
    uplevel #0 [list source [require_file $::env(LAYOUT_TOOL_SETTINGS) "layout tool settings"]]
  }
  if {$::env(TOP_SDC) eq ""} {
    puts "NOTE: no constraints given, so the design is placed without timing"
    return 0
  }
  read_sdc [require_file $::env(TOP_SDC) "constraints"]
  return 1
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc read_stage {name} {
  read_db [require_file [file join $::build_dir $name.odb] "stage database"]
  read_views
}

proc write_stage {name} {
  write_db  [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_cell} {
      lappend tiles $inst
    }
  }
  return $tiles
}
