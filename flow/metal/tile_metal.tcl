# ============================================================================
# tile_metal.tcl
# Release 1.5 tile: E4 on spare cells, netlist edit
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/eco/eco_common.tcl
source flow/metal/metal_common.tcl

set start_stem $::env(METAL_START)
set stage_dir  $::env(METAL_DIR)
file mkdir $stage_dir

read_db $start_stem.odb
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc
foreach corner $::flow_corners {
  read_spef -corner $corner $start_stem.spef
}

set block [ord::get_db_block]
eco_index_registers
set metal_registers [dict create]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set marked_register {d1_rm[5]}
set flop [eco_register $marked_register]
set start_setup [metal_pin_slack $flop D setup]
set start_hold  [metal_pin_slack $flop D hold]
metal_timing tile "release 1.4, its own parasitics"
puts [format "metal tile %s: setup %.1f ps, hold %.1f ps at release 1.4" $marked_register $start_setup $start_hold]
set cells_before [metal_cells]

# ----------------------------------------------------------------------------
# Allocation bound
# ----------------------------------------------------------------------------
# A register gate adds the gate and a detour from the register's driver to
# the group and back. The bound on the detour is the wire that the register's
# slack leaves after the +12 ps kept at the stage, the spare's delay and the
# old driver's added delay, taken over twice the distance.
set gate_ps        $::env(METAL_GATE_PS)
set wire_ps_per_um $::env(METAL_WIRE_PS_PER_UM)
set bound_limit_um $::env(METAL_BOUND_LIMIT_UM)
set keep_ps        12.0

# Placement parasitics before the edit, against which the estimate after it
# is taken, so that only the change is estimated.
estimate_parasitics -placement
set estimate_before [metal_pin_slack $flop D setup]
set arrival_before  [metal_pin_arrival $flop D]

# ----------------------------------------------------------------------------
# Detector of the type-11 prefetches
# ----------------------------------------------------------------------------
# The decode of prefetch_hint, from the instruction register's QN (q is NOT
# instr), in NAND2, NOR2, INV and AO22 only. An AO22 with its second pair on
# the low tie is an AND2. region4 is the group nearest the instruction
# register and the marked register. It has four NOR2, so the NOR2 that joins
# two detector nets and the one that reads instr[29] and instr[23] come from
# region5.
foreach bit {31 30 29 28 27 26 25 24 23 22 21 14 11 10 4 3} {
  set q($bit) [eco_register_output "f0_instr\[$bit\]"]
}

# instr[31:30] = 11, instr[28:25] = 1100, Rt[4:3] = 11
set upper    [metal_gate E4 upper    region4 nor2  {A B} [list $q(31) $q(30)]]
set middle   [metal_gate E4 middle   region4 nor2  {A B} [list $q(28) $q(27)]]
set type     [metal_gate E4 type     region4 nor2  {A B} [list $q(4) $q(3)]]
set scalar   [metal_gate E4 scalar   region4 ao22  {A1 A2} [list $q(26) $q(25)]]
set fixed_n  [metal_gate E4 fixed_n  region4 nand2 {A B} [list $upper $middle]]
set typed_n  [metal_gate E4 typed_n  region4 nand2 {A B} [list $type $scalar]]
set prefetch [metal_gate E4 prefetch region5 nor2  {A B} [list $fixed_n $typed_n]]

# unscaled offset (instr[21], [11:10] = 0, 00), register offset with
# option<1> = 1 (instr[21], [14], [11:10] = 1, 1, 10), or unsigned offset
set extended [metal_gate E4 extended region4 nor2  {A B} [list $q(21) $q(14)]]
set bit11    [metal_gate E4 bit11    region4 inv   {A}   [list $q(11)]]
set offset   [metal_gate E4 offset   region4 ao22  {A1 A2 B1 B2} [list $q(21) $q(11) $extended $bit11]]
set offset_n [metal_gate E4 offset_n region4 nand2 {A B} [list $q(10) $offset]]
set form     [metal_gate E4 form     region4 nand2 {A B} [list $q(24) $offset_n]]

# opc = 10 (instr[23:22]) with instr[29] = 1, or the literal form with
# instr[29] and instr[24] both 0
set opc      [metal_gate E4 opc      region5 nor2  {A B} [list $q(29) $q(23)]]
set single   [metal_gate E4 single   region4 ao22  {A1 A2} [list $q(22) $form]]
set memory   [metal_gate E4 memory   region4 ao22  {A1 A2 B1 B2} [list $opc $single $q(29) $q(24)]]

# ----------------------------------------------------------------------------
# Marker on rm[5]
# ----------------------------------------------------------------------------
# The last AND of the detector and the OR into the register share one AO22:
# A1 and A2 take the detector's two halves, B1 the old D net and B2 the high
# tie.
metal_in_front E4 rm5_marker $marked_register region4 ao22 B1 {A1 A2 B2} \
  [list $prefetch $memory [metal_tie region4 1]]

puts "metal tile: [dict size $metal_used] spare gates connected, [dict size $metal_registers] register behind them"

# ----------------------------------------------------------------------------
# Estimate before routing
# ----------------------------------------------------------------------------
# Placement parasitics give the change in the register's slack with the old
# driver's drive of the detour counted, before any wire is drawn. The
# estimate is release 1.4's slack plus that change.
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
  puts [format "metal tile %s: %s in %s, %.2f um away, driver +%.1f ps, bound %.1f um, estimate %.1f ps" \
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
# Every net whose pins changed loses its wires and is routed again in a
# session of its own, with every other net held.
metal_destroy_wires [file join $stage_dir nets_start.tsv]
metal_remark

set changed [metal_compare_cells $cells_before [metal_cells]]
if {[llength $changed] > 0} {
  error "metal: cells changed: [lrange $changed 0 9]"
}
puts "metal tile: no instance added, removed, moved or resized; [dict size $metal_touched] nets to route"

metal_write_allocation [file join $stage_dir allocation.tsv]
metal_write_changed [file join $stage_dir changed_nets.txt]
write_def [file join $stage_dir patched.def]
