# ============================================================================
# grid_ir.tcl
# Grid drop estimate from the bump feed points
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage placed

# ----------------------------------------------------------------------------
# Sheet and cut resistances
# ----------------------------------------------------------------------------
# The kit's technology LEF gives no resistance, so the layers take the values
# that the sign-off analysis uses, in ohms a square or a cut, M8 and M9 as M7.
set tech [ord::get_db_tech]
foreach {layer ohms} $grid_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# Before the workload has run on the netlists, each tile draws the planned
# tile power and the top's own cells share the planned top power by area.
set tile_watts [expr {$estimate_tile_mw * 1e-3}]
set cells {}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_cell} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_watts
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$estimate_top_mw * 1e-3 * $share}]
}

# ----------------------------------------------------------------------------
# Drop per net and tile
# ----------------------------------------------------------------------------
set feed [open [file join $build_dir power_sources.toml]]
set text [read $feed]
close $feed

set summary [open [file join $build_dir grid_ir.tsv] w]
puts $summary "net\tinstance\tdrop_mv\tdrop_pct"
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $estimate_volts : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $volts

  if {![regexp "sources.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    error "power_sources.toml has no sources for $net"
  }
  set vsrc [file join $build_dir grid_ir_$net.vsrc]
  set out [open $vsrc w]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
    puts $out "$x, $y, [lindex $grid_straps [expr {[lsearch $grid_straps M9] + 1}]], $volts"
  }
  close $out

  set voltages [file join $build_dir grid_ir_$net.csv]
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  set worst [dict create]
  set csv [open $voltages]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst - - - - voltage
    set drop [expr {abs($voltage - $volts)}]
    set key [expr {[regexp {^u_tile[0-9]+$} $inst] ? $inst : "cells"}]
    if {![dict exists $worst $key] || [dict get $worst $key] < $drop} {
      dict set worst $key $drop
    }
  }
  close $csv
  foreach key [lsort [dict keys $worst]] {
    set drop [dict get $worst $key]
    puts $summary [format "%s\t%s\t%.2f\t%.3f" $net $key [expr {$drop * 1e3}] [expr {100.0 * $drop / $estimate_volts}]]
  }
}
close $summary
puts [exec cat [file join $build_dir grid_ir.tsv]]
