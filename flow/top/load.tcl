# ============================================================================
# load.tcl
# Kit, tile views and design loading for the top stages
# ============================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  [file normalize $::env(TOP_BUILD)]
source [file join $flow_dir settings.tcl]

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
proc read_views {} {
  set platform $::env(PLATFORM_DIR)
  read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef "technology LEF"]
  foreach vt {R L SL} {
    read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
  }
  read_lef [require_file $::env(TILE_LEF) "tile abstract"]

  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
        read_liberty $lib
      }
    }
    read_liberty [require_file [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0] "sequential Liberty"]
  }
  if {$::env(TILE_LIB) ne ""} {
    read_liberty [require_file $::env(TILE_LIB) "tile Liberty"]
  }
  source [require_file $platform/setRC.tcl "wire values"]
}

# ----------------------------------------------------------------------------
# Constraints and wire values
# ----------------------------------------------------------------------------
proc read_constraints {} {
  if {$::env(TOP_SDC) eq ""} {
    puts "NOTE: no constraints given, so the design is placed without timing"
    return 0
  }
  read_sdc [require_file $::env(TOP_SDC) "constraints"]
  return 1
}

proc read_stage {name} {
  read_views
  read_db [require_file [file join $::build_dir $name.odb] "stage database"]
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
