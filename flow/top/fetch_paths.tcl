# ============================================================================
# fetch_paths.tcl
# Fetch pin paths to the tile input registers, times in ps
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage $::env(PATHS_STAGE)
read_stage $stage
set ::idu_scan_free 1
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints
if {$stage in {placed cts}} {
  estimate_parasitics -placement
} elseif {$stage eq "final"} {
  foreach corner $::flow_corners {
    read_spef -corner $corner [file join $build_dir final.spef]
  }
} else {
  estimate_parasitics -global_routing
}

set fetch_ports [get_ports {fetch_valid fetch_instr[*] fetch_pc[*] fetch_slot_valid[*]}]
set report [open [file join $build_dir FETCH_PATHS.txt] w]

proc both {line} {
  puts $line
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Setup at the slow corner, one line per tile and per top endpoint group
# ----------------------------------------------------------------------------
# The tile's timing view holds the setup of its input register at each pin,
# so the slack at a tile pin is the slack at that register.
both "stage $stage, corner slow, fetch pins to each endpoint group"
both [format "%-10s %-4s %9s %10s  %s" group row slack_ps arrival_ps endpoint]

proc worst_path {to} {
  set paths [find_timing_paths -from $::fetch_ports -to $to -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    error "fetch paths: no path to [llength $to] endpoints"
  }
  return [lindex $paths 0]
}

foreach inst [lsort -dictionary [lmap tile [tile_instances] { $tile getName }]] {
  set pins [get_pins -quiet [lmap name {instr[*] instr_valid next_instr[*] next_valid bundle_pc[*]} { string cat $inst/$name }]]
  set path [worst_path $pins]
  set slot [string range $inst 6 end]
  both [format "%-10s %-4d %9.1f %10.1f  %s" $inst [expr {$slot / 2}] \
            [get_property $path slack] [get_property $path arrival] \
            [get_full_name [get_property $path endpoint]]]
}

set top_registers [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "is_sequential"] -filter "direction==input"]
set top_paths [find_timing_paths -from $fetch_ports -to $top_registers -path_delay max -corner slow -group_path_count 1]
if {[llength $top_paths] == 0} {
  error "fetch paths: no path to the top's registers"
}
set path [lindex $top_paths 0]
both [format "%-10s %-4s %9.1f %10.1f  %s" top - [get_property $path slack] \
          [get_property $path arrival] [get_full_name [get_property $path endpoint]]]

# ----------------------------------------------------------------------------
# Hold buffers on the fetch inputs
# ----------------------------------------------------------------------------
# Each fetch port's net is followed through buffers. A hold buffer counts
# towards the tiles when a tile pin lies beyond it, and towards the top
# otherwise.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# returns {hold buffers, other buffers, reaches a tile}
proc walk {net} {
  set hold 0
  set other 0
  set tile 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::tile_cell} {
      set tile 1
      continue
    }
    if {![is_buffer $inst]} {
      continue
    }
    set next [output_net $inst]
    if {$next eq "NULL"} {
      continue
    }
    lassign [walk $next] below_hold below_other below_tile
    if {[string match hold* [$inst getName]]} {
      incr hold
    } else {
      incr other
    }
    incr hold $below_hold
    incr other $below_other
    set tile [expr {$tile || $below_tile}]
  }
  return [list $hold $other $tile]
}

set block [ord::get_db_block]
set hold_tiles 0
set hold_top 0
set buffers 0
set ports 0
foreach port $fetch_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  incr ports
  lassign [walk $net] hold other tile
  incr buffers $other
  if {$tile} {
    incr hold_tiles $hold
  } else {
    incr hold_top $hold
  }
}
both ""
both "fetch inputs: $ports ports, hold buffers $hold_tiles on nets reaching the tiles, $hold_top on nets reaching only the top, $buffers other buffers"
close $report
