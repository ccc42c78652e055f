# ============================================================================
# top_metal.tcl
# Release 1.5 top: E5 on spare cells, netlist edit
# ============================================================================

source flow/top/load.tcl
source flow/eco/eco_common.tcl
source flow/metal/metal_common.tcl

set start_stem $::env(METAL_START)
set stage_dir  $::env(METAL_DIR)
file mkdir $stage_dir

# The start is release 1.4's routed top. The tiles keep their abstract, and
# take the release 1.5 tile's timing views.
read_db $start_stem.odb
read_views
set ::clock_tree_built 1
read_constraints
foreach corner $::flow_corners {
  read_spef -corner $corner $start_stem.spef
}

set block [ord::get_db_block]
eco_index_registers
set metal_registers [dict create]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set apb u_config.u_apb
set marked_register "$apb.apb_prdata\[0\]"
set flop [eco_register $marked_register]
set start_setup [metal_pin_slack $flop D setup]
set start_hold  [metal_pin_slack $flop D hold]
metal_timing top "release 1.4, its own parasitics"
puts [format "metal top %s: setup %.1f ps, hold %.1f ps at release 1.4" $marked_register $start_setup $start_hold]
set cells_before [metal_cells]

set gate_ps        $::env(METAL_GATE_PS)
set wire_ps_per_um $::env(METAL_WIRE_PS_PER_UM)
set bound_limit_um $::env(METAL_BOUND_LIMIT_UM)
set keep_ps        12.0

estimate_parasitics -placement
set estimate_before [metal_pin_slack $flop D setup]
set arrival_before  [metal_pin_arrival $flop D]

# ----------------------------------------------------------------------------
# ID read term
# ----------------------------------------------------------------------------
# Bits of ID that are 1 and that no other register drives (8, 10, 12, 14)
# each take an AO32 in front of their register: A1 and B1 carry the APB
# reset gating, A2 and A3 the counter read, and B2 the read of ID. The
# read of ID is formed from access_start, which is high during an APB reset
# whenever apb_psel is, so the new term joins it with the reset gating net
# that those bits already use.
set read_term ""
set reset_gate ""
foreach bit {8 10 12 14} {
  set driver [[[[eco_register "$apb.apb_prdata\[$bit\]"] findITerm D] getNet] getITerms]
  set gate ""
  foreach iterm $driver {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match AO32* [[$gate getMaster] getName]]} {
    error "metal: apb_prdata\[$bit\] is not driven by an AO32"
  }
  set term  [[[$gate findITerm B2] getNet] getName]
  set reset [[[$gate findITerm B1] getNet] getName]
  if {[[[$gate findITerm A1] getNet] getName] ne $reset} {
    error "metal: the AO32 of apb_prdata\[$bit\] has two reset gating nets"
  }
  if {($read_term ne "" && $term ne $read_term) || ($reset_gate ne "" && $reset ne $reset_gate)} {
    error "metal: the ID bits do not share their read term and reset gating"
  }
  set read_term $term
  set reset_gate $reset
}
puts "metal top: ID read term $read_term, APB reset gating $reset_gate"

# ----------------------------------------------------------------------------
# ID.REV bit 0
# ----------------------------------------------------------------------------
# One AO22 of the APB group: A1 and A2 take the reset gating and the read
# of ID, B1 the old D net and B2 the high tie.
metal_in_front E5 id_rev0 $marked_register north4 ao22 B1 {A1 A2 B2} \
  [list $reset_gate $read_term [metal_tie north4 1]]

puts "metal top: [dict size $metal_used] spare gate connected, [dict size $metal_registers] register behind it"

# ----------------------------------------------------------------------------
# Estimate before routing
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set table [open [file join $stage_dir registers.tsv] w]
puts $table "register\tgate\tgroup\tstart_setup_ps\tstart_hold_ps\tdistance_um\tdriver_ps\tbound_um\testimate_setup_ps"
dict for {register entry} $metal_registers {
  lassign $entry gate old_net
  set group     [lindex [dict get $metal_used [$gate getName]] 0]
  set distance  [metal_distance $flop $gate]
  set driver_ps [expr {max(0.0, [metal_pin_arrival $gate B1] - $arrival_before)}]
  set bound     [expr {min($bound_limit_um, ($start_setup - $keep_ps - $gate_ps - $driver_ps) / (2.0 * $wire_ps_per_um))}]
  set estimate  [expr {$start_setup + [metal_pin_slack $flop D setup] - $estimate_before}]
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.2f\t%.1f\t%.1f\t%.1f" $register [$gate getName] $group \
                 $start_setup $start_hold $distance $driver_ps $bound $estimate]
  puts [format "metal top %s: %s in %s, %.2f um away, driver +%.1f ps, bound %.1f um, estimate %.1f ps" \
          $register [$gate getName] $group $distance $driver_ps $bound $estimate]
  if {$distance > $bound} {
    error "metal: [$gate getName] lies $distance um from $register, beyond its bound of $bound um"
  }
  if {$estimate < $keep_ps} {
    error "metal: $register is estimated at $estimate ps, below +$keep_ps ps"
  }
}
close $table

# ----------------------------------------------------------------------------
# Patched database
# ----------------------------------------------------------------------------

metal_destroy_wires [file join $stage_dir nets_start.tsv]
metal_remark

set changed [metal_compare_cells $cells_before [metal_cells]]
if {[llength $changed] > 0} {
  error "metal: cells changed: [lrange $changed 0 9]"
}
puts "metal top: no instance added, removed, moved or resized; [dict size $metal_touched] nets to route"

metal_write_allocation [file join $stage_dir allocation.tsv]
metal_write_changed [file join $stage_dir changed_nets.txt]
write_def [file join $stage_dir patched.def]
