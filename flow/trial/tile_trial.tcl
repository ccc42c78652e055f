# ============================================================================
# tile_trial.tcl
# Metal-only trial of an E1-sized change on spares
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/eco/eco_common.tcl

set start_stem $::env(TRIAL_START)
set trial_dir  $::env(TRIAL_DIR)
file mkdir $trial_dir

read_db $start_stem.odb
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc
foreach corner $::flow_corners {
  read_spef -corner $corner $start_stem.spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing and cell records
# ----------------------------------------------------------------------------

proc trial_timing {when} {
  puts "trial timing $when:"
  foreach corner $::flow_corners {
    puts [format "trial   %-5s setup %7.1f ps  hold %7.1f ps" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# worst slack over the D pins of the registers that the trial patches
proc trial_register_slack {when} {
  global trial_registers
  set setup {}
  set hold {}
  foreach register $trial_registers {
    set pin [get_pins "[[eco_register $register] getName]/D"]
    lappend setup [get_property $pin slack_max]
    lappend hold [get_property $pin slack_min]
  }
  puts [format "trial patched D1 registers %s: setup %.1f ps, hold %.1f ps" $when \
          [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

# Every instance with its master, place, orientation and status, fill too
proc trial_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Spare edits
# ----------------------------------------------------------------------------
# A spare is taken by group and kind, lowest index first. An input leaves
# its tie net for a logic net, and the output gets a net of its own. The
# spares and their tie nets are dont_touch, which the connection calls
# refuse, so the mark is lifted for the edit and set again after routing.

set trial_used    [dict create]
set trial_touched [dict create]
set trial_marked  {}

proc trial_touch {net} {
  global trial_touched
  dict set trial_touched [$net getName] $net
}

proc trial_take {group kind} {
  global trial_used trial_marked
  set block [ord::get_db_block]
  for {set index 0} {1} {incr index} {
    set inst [$block findInst spare_${group}_${kind}_$index]
    if {$inst eq "NULL"} {
      error "trial: no free $kind left in group $group"
    }
    if {![dict exists $trial_used [$inst getName]]} {
      break
    }
  }
  dict set trial_used [$inst getName] $group
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend trial_marked $inst
  }
  return $inst
}

proc trial_connect {inst pin net_name} {
  global trial_marked
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "trial: no net $net_name for [$inst getName]/$pin"
  }
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    if {[$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      lappend trial_marked $tie
    }
    trial_touch $tie
    $iterm disconnect
  }
  $iterm connect $net
  trial_touch $net
}

# A gate of the detector: inputs in the order of the pins given, the other
# inputs stay on their ties. The output net is trial_NAME.
proc trial_gate {name group kind pins inputs} {
  global trial_roles
  set inst [trial_take $group $kind]
  foreach pin $pins input $inputs {
    trial_connect $inst $pin $input
  }
  set output [odb::dbNet_create [ord::get_db_block] trial_$name]
  [$inst findITerm Y] connect $output
  trial_touch $output
  dict set trial_roles [$inst getName] $name
  return trial_$name
}

# An AO22 in front of a register's D pin, as an AND: A1 takes the old D
# net and A2 the net given, and B1 and B2 stay on the low tie.
proc trial_in_front {register group net_name} {
  global trial_roles
  set flop [eco_register $register]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set name [string map {[ _ ] {}} $register]
  set inst [trial_take $group ao22]
  trial_touch $old_net
  $d_pin disconnect
  trial_connect $inst A1 [$old_net getName]
  trial_connect $inst A2 $net_name
  set output [odb::dbNet_create [ord::get_db_block] trial_$name]
  [$inst findITerm Y] connect $output
  $d_pin connect $output
  trial_touch $output
  dict set trial_roles [$inst getName] $name
}

set trial_roles [dict create]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# The trial clears bits 4:0 of the four register fields.
set trial_registers {}
foreach field {d1_rd d1_rn d1_rm d1_ra} {
  foreach bit {0 1 2 3 4} {
    lappend trial_registers "$field\[$bit\]"
  }
}

eco_index_registers
trial_timing "before (routed tile, its own parasitics)"
trial_register_slack "before"
set cells_before [trial_cells]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Detector of the type-11 prefetches
# ----------------------------------------------------------------------------
# The same decode as E1, from the instruction register's QN (q is NOT
# instr), in NAND2, NOR2, INV and AO22 only. An AO22 with its second pair
# on the low tie is an AND2. The NAND2, NOR2 and INV stages stand in
# region4, beside the instruction register. The AO22 stages, two NOR2 and
# the output inverter come from region5, so that region4's AO22 cells are
# left to the D1 registers with the least slack.
foreach bit {31 30 29 28 27 26 25 24 23 22 21 14 11 10 4 3} {
  set q($bit) [eco_register_output "f0_instr\[$bit\]"]
}

# instr[31:30] = 11, instr[28:25] = 1100, Rt[4:3] = 11
set upper    [trial_gate upper    region4 nor2 {A B} [list $q(31) $q(30)]]
set middle   [trial_gate middle   region4 nor2 {A B} [list $q(28) $q(27)]]
set type     [trial_gate type     region5 nor2 {A B} [list $q(4) $q(3)]]
set scalar   [trial_gate scalar   region5 ao22 {A1 A2} [list $q(26) $q(25)]]
set fixed_n  [trial_gate fixed_n  region4 nand2 {A B} [list $upper $middle]]
set typed_n  [trial_gate typed_n  region4 nand2 {A B} [list $type $scalar]]
set prefetch [trial_gate prefetch region4 nor2 {A B} [list $fixed_n $typed_n]]

# unscaled offset (instr[21], [11:10] = 0, 00) or register offset with
# option<1> = 1 (instr[21], [14], [11:10] = 1, 1, 10), or unsigned offset
set extended [trial_gate extended region4 nor2 {A B} [list $q(21) $q(14)]]
set bit11    [trial_gate bit11    region4 inv  {A}   [list $q(11)]]
set offset   [trial_gate offset   region5 ao22 {A1 A2 B1 B2} [list $q(21) $q(11) $extended $bit11]]
set offset_n [trial_gate offset_n region4 nand2 {A B} [list $q(10) $offset]]
set form     [trial_gate form     region4 nand2 {A B} [list $q(24) $offset_n]]

# opc = 10 (instr[23:22]) with instr[29] = 1, or the literal form, with
# instr[29] and instr[24] both 0
set opc      [trial_gate opc      region5 nor2 {A B} [list $q(29) $q(23)]]
set single   [trial_gate single   region5 ao22 {A1 A2} [list $q(22) $form]]
set memory   [trial_gate memory   region5 ao22 {A1 A2 B1 B2} [list $opc $single $q(29) $q(24)]]

set marker   [trial_gate marker   region5 ao22 {A1 A2} [list $prefetch $memory]]
set marker_n [trial_gate marker_n region5 inv  {A}   [list $marker]]

# ----------------------------------------------------------------------------
# Register fields cleared in front of the D1 registers
# ----------------------------------------------------------------------------
# Registers with the least slack take the nearest groups. The detour of
# 25 um to region1 costs the rm registers in the south their margin, so
# region1 takes d1_rd[0], the register with the most slack, 55 um away.
foreach {register group} {
  d1_ra[0] region4  d1_ra[1] region4  d1_ra[2] region4  d1_ra[3] region4  d1_ra[4] region4
  d1_rd[2] region4  d1_rd[3] region5
  d1_rn[0] region2  d1_rn[1] region2  d1_rn[2] region2  d1_rn[3] region2  d1_rn[4] region2
  d1_rm[2] region2  d1_rd[1] region3  d1_rd[4] region3  d1_rd[0] region1
  d1_rm[0] region0  d1_rm[1] region0  d1_rm[3] region0  d1_rm[4] region0
} {
  trial_in_front $register $group $marker_n
}
puts "trial: [dict size $trial_used] spare gates connected, [llength $trial_registers] D1 registers behind them"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires: the tie nets, the old D
# nets, the instruction register outputs that the detector reads, and the
# new nets, which have none yet.
proc trial_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
trial_destroy_wires [dict values $trial_touched]
puts "trial: [dict size $trial_touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $trial_dir trial_congestion.rpt]

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the trial did not touch. Those nets lose their wires too and the
# route is run again.
set route_rounds 0
while {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
                 -output_drc [file join $trial_dir trial_drc.rpt] -verbose 1} message]} {
  incr route_rounds
  if {![string match *DRT-1231* $message] || $route_rounds > 3} {
    error $message
  }
  set stalled {}
  foreach word [regexp -all -inline {[^\s,;:()'"]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend stalled $net
      trial_touch $net
    }
  }
  if {[llength $stalled] == 0} {
    error "trial: DRT-1231 names no net that could be routed again: $message"
  }
  puts "trial: DRT-1231, [llength $stalled] more nets lose their wires: [lmap net $stalled {$net getName}]"
  global_route -start_incremental
  trial_destroy_wires $stalled
  global_route -end_incremental
}
puts "trial: detailed route ended after [expr {$route_rounds + 1}] runs"

foreach object $trial_marked {
  $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# The trial may change wires only. Every instance, fill included, must keep
# its master, place, orientation and status.
set cells_after [trial_cells]
set changed {}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "removed $name"
  } elseif {[dict get $cells_after $name] ne $record} {
    lappend changed "changed $name"
  }
}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed "added $name"
  }
}
set fill 0
dict for {name record} $cells_after {
  if {[regexp {^(FILLER|DECAP)} [lindex $record 0]]} {
    incr fill
  }
}
puts "trial: [dict size $cells_after] instances, $fill of them fill, [llength $changed] changed against the start"
foreach line [lrange $changed 0 19] {
  puts "trial:   $line"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      [file join $trial_dir idu_tile.odb]
write_def     [file join $trial_dir idu_tile.def]
write_verilog -remove_cells [lmap vt {L R SL} { string cat TAPCELL_ASAP7_75t_ $vt }] [file join $trial_dir idu_tile.v]

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $trial_dir idu_tile.spef]
foreach corner $::flow_corners {
  read_spef -corner $corner [file join $trial_dir idu_tile.spef]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

trial_timing "after (extracted)"
trial_register_slack "after"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -through [get_nets $marker_n] -format full -fields {slew capacitance fanout}

# detector net: loads, capacitance and the slowest transition at a load
set loads [get_pins -of_objects [get_nets $marker_n] -filter "direction == input"]
set slews [lmap pin $loads {get_property $pin slew_max}]
puts [format "trial detector net %s: %d loads, %.2f fF, transition %.1f ps at the slowest load" \
        $marker_n [llength $loads] [get_property [get_nets $marker_n] capacitance] [tcl::mathfunc::max {*}$slews]]

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "trial margins: setup %.1f ps (%s +10), hold %.1f ps (%s +5)" \
        $setup [expr {$setup >= 10.0 ? "meets" : "below"}] $hold [expr {$hold >= 5.0 ? "meets" : "below"}]]

# Gates used in each group and every rerouted net's length
set lengths {}
dict for {name net} $trial_touched {
  set wire [$net getWire]
  lappend lengths [list $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
}
set lengths [lsort -real -decreasing -index 1 $lengths]
lassign [lindex $lengths 0] longest_net longest_um
puts [format "trial longest new wire: %s, %.2f um" $longest_net $longest_um]

set out [open [file join $trial_dir trial_summary.tsv] w]
puts $out "figure\tname\tvalue"
foreach group {region0 region1 region2 region3 region4 region5} {
  set count 0
  dict for {inst used_group} $trial_used {
    if {$used_group eq $group} {
      incr count
    }
  }
  puts $out "gates\t$group\t$count"
  puts "trial gates in $group: $count"
}
puts $out "gates\tall\t[dict size $trial_used]"
puts $out [format "longest_wire_um\t%s\t%.2f" $longest_net $longest_um]
puts $out [format "detector_loads\t%s\t%d" $marker_n [llength $loads]]
puts $out [format "detector_slew_ps\t%s\t%.1f" $marker_n [tcl::mathfunc::max {*}$slews]]
puts $out "nets_rerouted\tall\t[dict size $trial_touched]"
close $out

set out [open [file join $trial_dir trial_cells.tsv] w]
puts $out "cell\tgroup\tmaster\trole"
dict for {inst group} $trial_used {
  puts $out "$inst\t$group\t[[[$block findInst $inst] getMaster] getName]\t[dict get $trial_roles $inst]"
}
close $out

set out [open [file join $trial_dir trial_wires.tsv] w]
puts $out "net\tlength_um"
foreach entry $lengths {
  puts $out [format "%s\t%.2f" {*}$entry]
}
close $out
