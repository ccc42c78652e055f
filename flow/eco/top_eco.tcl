# ============================================================================
# top_eco.tcl
# Release 1.3 functional ECO of the routed top
# ============================================================================

source [file join [file dirname [info script]] .. top load.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The start is release 1.2's routed top. The tiles keep their abstract,
# which the tile ECO leaves as it was, and take the new timing views.
set start_stem $::env(ECO_START)
read_db $start_stem.odb
read_views
set ::clock_tree_built 1
read_constraints
foreach corner $::flow_corners {
  read_spef -corner $corner $start_stem.spef
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

eco_report_timing "before"
eco_snapshot
eco_begin

# ----------------------------------------------------------------------------
# E2: saturating event counters
# ----------------------------------------------------------------------------
# The frozen registers of the counter module are named here, as in the RTL.
# Each has only QN, so q is NOT the register's value. A count saturates when
# the addition carries out of bit 31: every bit above the increment is 1 and
# the low bits carry. The carry is taken when the counter neither resets nor
# clears, and then sets every bit of the count.
set core u_config.u_core
proc register_outputs {name first last} {
  set nets {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend nets [eco_register_output "$name\[$bit\]"]
  }
  return $nets
}

# The core reset comes from the output of its synchronizer's test bypass,
# the frozen kit cell that drives core_reset_n.
set reset_sync [[ord::get_db_block] findInst u_clock_reset.u_core_reset_sync.u_bypass]
if {$reset_sync eq "NULL"} {
  error "eco: no core reset synchronizer"
}
set core_reset_n [[[$reset_sync findITerm Y] getNet] getName]

# command_valid and command_clear of a counter command, shared by both
set command_place [eco_centroid [list $core.command_valid $core.command_clear $core.command_select]]
eco_gate count_command NOR2x1_ASAP7_75t_R {A B} \
  [list [eco_register_output $core.command_valid] [eco_register_output $core.command_clear]] $command_place
eco_gate fused_pairs_clear AND2x2_ASAP7_75t_R {A B} \
  [list [eco_net count_command] [eco_register_output $core.command_select]] $command_place
eco_gate cracked_clear NOR3x1_ASAP7_75t_R {A B C} \
  [list [eco_register_output $core.command_valid] [eco_register_output $core.command_clear] \
        [eco_register_output $core.command_select]] $command_place

# $(1) counter instance, $(2) increment width
proc saturate_counter {counter width} {
  global core_reset_n
  set name [string range [lindex [split $counter .] end] 2 end]
  set count_q [register_outputs $counter.count 0 31]
  set increment_q [register_outputs $counter.increment_registered 0 [expr {$width - 1}]]
  set place [eco_centroid [lmap bit {0 8 16 24 31} { string cat $counter.count "\[$bit\]" }]]

  # any of the upper bits 0: a tree of OR gates over their QN
  # any of the upper bits 0: a tree of OR gates over their QN, the first
  # level beside the registers that it reads
  set level {}
  for {set bit $width} {$bit < 32} {incr bit} {
    lappend level [list [lindex $count_q $bit] [list $counter.count\[$bit\]]]
  }
  set stage 0
  while {[llength $level] > 1} {
    set next {}
    set index 0
    foreach {a b c d} $level {
      set group [lsearch -all -inline -not [list $a $b $c $d] {}]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set inputs [lmap item $group { lindex $item 0 }]
      set sources [concat {*}[lmap item $group { lindex $item 1 }]]
      set gate ${name}_upper_${stage}_$index
      set master [dict get {2 OR2x2 3 OR3x1 4 OR4x1} [llength $inputs]]_ASAP7_75t_R
      eco_gate $gate $master [lrange {A B C D} 0 [expr {[llength $inputs] - 1}]] $inputs [eco_centroid $sources]
      lappend next [list [eco_net $gate] $sources]
      incr index
    }
    set level $next
    incr stage
  }
  set upper_zero [lindex $level 0 0]

  # no carry out of the low bits: a majority chain over the QN, which is
  # the inverse of the carry chain because majority is self-dual. The
  # chain stands beside the increment registers, whose outputs also end
  # scan chains and must not take a long wire.
  set low_place [eco_centroid [lmap bit [lsearch -all [lrepeat $width x] x] { string cat $counter.increment_registered "\[$bit\]" }]]
  eco_gate ${name}_carry_n_1 OR2x2_ASAP7_75t_R {A B} [list [lindex $count_q 0] [lindex $increment_q 0]] $low_place
  for {set bit 1} {$bit < $width} {incr bit} {
    eco_gate ${name}_carry_n_[expr {$bit + 1}] MAJx2_ASAP7_75t_R {A B C} \
      [list [lindex $count_q $bit] [lindex $increment_q $bit] [eco_net ${name}_carry_n_$bit]] $low_place
  }

  eco_gate ${name}_carry_kept NOR3x1_ASAP7_75t_R {A B C} \
    [list $upper_zero [eco_net ${name}_carry_n_$width] [eco_net ${name}_clear]] $place
  eco_gate ${name}_saturate AND2x4_ASAP7_75t_R {A B} [list [eco_net ${name}_carry_kept] $core_reset_n] $place

  for {set bit 0} {$bit < 32} {incr bit} {
    eco_gate_input "$counter.count\[$bit\]" OR2x2_ASAP7_75t_R [eco_net ${name}_saturate]
  }
}

saturate_counter $core.u_fused_pairs 3
saturate_counter $core.u_cracked 4

# ----------------------------------------------------------------------------
# E3: ID.REV reads 0x02
# ----------------------------------------------------------------------------
# The read data register's bit 8 is 1 only in ID, so the second term of the
# frozen gate in front of it (B1 and B2: APB reset released and ID read) is
# the ID read. It sets bit 1 and clears bit 0.
set apb u_config.u_apb
set id_gate [[[[eco_register "$apb.apb_prdata\[8\]"] findITerm D] getNet] getFirstOutput]
set id_master [[[$id_gate getInst] getMaster] getName]
if {![string match AO32x* $id_master]} {
  error "eco: apb_prdata\[8\] is driven by $id_master, not by the AO32 gate of the start"
}
set id_inst [$id_gate getInst]
set id_reset [[[$id_inst findITerm B1] getNet] getName]
set id_read  [[[$id_inst findITerm B2] getNet] getName]
if {$id_reset ne [[[$id_inst findITerm A1] getNet] getName]} {
  error "eco: the gate in front of apb_prdata\[8\] does not share its reset term"
}
set id_place [[eco_register "$apb.apb_prdata\[0\]"] getLocation]
eco_gate id_read   AND2x2_ASAP7_75t_R  {A B} [list $id_reset $id_read] $id_place
eco_gate id_read_n NAND2x1_ASAP7_75t_R {A B} [list $id_reset $id_read] $id_place
eco_gate_input "$apb.apb_prdata\[1\]" OR2x2_ASAP7_75t_R  [eco_net id_read]
eco_gate_input "$apb.apb_prdata\[0\]" AND2x2_ASAP7_75t_R [eco_net id_read_n]

eco_sweep_unloaded
eco_place_and_route $build_dir [lindex [split $signal_layers -] 0] $top_route_layer
eco_finish $build_dir final $fill_cells
report_clock_skew
