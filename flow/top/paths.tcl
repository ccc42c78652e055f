# ============================================================================
# paths.tcl
# Failing setup paths of a top stage, for RTL work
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

# ----------------------------------------------------------------------------
# One line per failing endpoint
# ----------------------------------------------------------------------------
# A stage is a cell that the path passes through, buffers included, so the
# count shows how much of the path is logic and how much is wire repair.
proc path_stages {path_end} {
  set logic 0
  set buffers 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match BUF* $cell] || [string match HB* $cell]} {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list $logic $buffers]
}

# Up to three starts an endpoint, so that an endpoint reached both from the
# pins and from the tiles shows both.
set near 20
set ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 3 -unique_paths_to_endpoint \
              -slack_max $near]
set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]

# The candidate outputs of the tiles feed the compaction network and the
# take count, whose paths are listed apart as they start inside the tiles.
set tile_ends [find_timing_paths -path_delay max -from [get_pins -of_objects [get_cells u_tile*] -filter "direction==output"] \
                   -group_path_count 10 -endpoint_path_count 1]
set tile_ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $tile_ends]
set report [open [file join $build_dir PATHS.txt] w]
puts $report "Setup paths that fail or come within $near ps at the $stage stage, worst first."
puts $report "Stages are logic cells, then buffers and repeaters; slack in ps."
puts $report ""
puts $report [format "%-9s %-6s %-7s %-58s %s" slack logic buffers endpoint startpoint]
foreach end $ends {
  lassign [path_stages $end] logic buffers
  puts $report [format "%-9.1f %-6d %-7d %-58s %s" [get_property $end slack] $logic $buffers \
                  [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
puts $report ""
puts $report "From the tiles' outputs, the ten worst endpoints:"
foreach end $tile_ends {
  lassign [path_stages $end] logic buffers
  puts $report [format "%-9.1f %-6d %-7d %-58s %s" [get_property $end slack] $logic $buffers \
                  [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
puts $report ""
puts $report "The three worst paths in full:"
close $report

with_output_to_variable full {
  foreach end [lrange $ends 0 2] {
    report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
      -format full -fields {fanout cap slew} -digits 1
  }
}
set report [open [file join $build_dir PATHS.txt] a]
puts $report $full
close $report
puts "paths: [llength $ends] paths written to [file join $build_dir PATHS.txt]"
