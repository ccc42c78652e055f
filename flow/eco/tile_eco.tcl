# ============================================================================
# tile_eco.tcl
# Release 1.3 functional ECO of the routed tile
# ============================================================================

source flow/tile/settings.tcl
source flow/common/setup.tcl
source [file join [file dirname [info script]] eco_common.tcl]

set start_stem $::env(ECO_START)
set eco_dir    $::env(ECO_DIR)
file mkdir $eco_dir

read_db $start_stem.odb
set ::clock_tree_built 1
read_sdc constraints/idu_tile_func.sdc
foreach corner $::flow_corners {
  read_spef -corner $corner $start_stem.spef
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
eco_report_timing "before"
eco_snapshot
eco_begin

# ----------------------------------------------------------------------------
# E1: reserved prefetch types decode as HINT
# ----------------------------------------------------------------------------
# The frozen registers are named here: f0_instr holds the instruction, and
# the D1 registers take the classifier's fields. Their names are those of
# the RTL and stay through synthesis and scan. Each register has only QN,
# so the detector works on inverted instruction bits (q is NOT instr).
proc instr_bit {bit} {
  return [eco_register_output "f0_instr\[$bit\]"]
}
foreach bit {31 30 29 28 27 26 25 24 23 22 21 14 11 10 4 3} {
  set q($bit) [instr_bit $bit]
}
set detector_place [eco_centroid [lmap bit [array names q] { string cat "f0_instr\[$bit\]" }]]

# every PRFM form: instr[31:30] = 11, instr[28:25] = 1100, Rt[4:3] = 11
eco_gate hint_upper   OR4x1_ASAP7_75t_R  {A B C D} [list $q(31) $q(30) $q(28) $q(27)] $detector_place
eco_gate hint_type    OR2x2_ASAP7_75t_R  {A B}     [list $q(4) $q(3)]                  $detector_place
eco_gate hint_v0      AND2x2_ASAP7_75t_R {A B}     [list $q(26) $q(25)]                $detector_place

# register offset with option<1> = 1 (instr[21], [14], [11:10] = 1, 1, 10)
# or unscaled offset (instr[21], [11:10] = 0, 00)
eco_gate hint_reg     NOR3x1_ASAP7_75t_R {A B C}   [list $q(21) $q(14) $q(11)]         $detector_place
eco_gate hint_offset  AO21x1_ASAP7_75t_R {A1 A2 B} [list $q(21) $q(11) [eco_net hint_reg]]   $detector_place
eco_gate hint_offset_n NAND2x1_ASAP7_75t_R {A B}   [list $q(10) [eco_net hint_offset]]       $detector_place

# opc = 10 with instr[24] = 1 (unsigned offset), or instr[24] = 0 and a
# valid offset form; or the literal form, opc = 11 (instr[29] = 0)
eco_gate hint_form    NAND2x1_ASAP7_75t_R {A B}    [list $q(24) [eco_net hint_offset_n]]     $detector_place
eco_gate hint_opc     NOR2x1_ASAP7_75t_R  {A B}    [list $q(29) $q(23)]                $detector_place
eco_gate hint_single  AND3x1_ASAP7_75t_R  {A B C}  [list [eco_net hint_opc] $q(22) [eco_net hint_form]] $detector_place
eco_gate hint_literal AND2x2_ASAP7_75t_R  {A B}    [list $q(29) $q(24)]                $detector_place
eco_gate hint_group   OR2x2_ASAP7_75t_R   {A B}    [list [eco_net hint_single] [eco_net hint_literal]] $detector_place
eco_gate hint_low_n   NAND2x1_ASAP7_75t_R {A B}    [list [eco_net hint_v0] [eco_net hint_group]]   $detector_place

eco_gate hint         NOR3x2_ASAP7_75t_R {A B C}   [list [eco_net hint_upper] [eco_net hint_type] [eco_net hint_low_n]] $detector_place
eco_gate hint_n       OR3x1_ASAP7_75t_R  {A B C}   [list [eco_net hint_upper] [eco_net hint_type] [eco_net hint_low_n]] $detector_place

# A reserved prefetch is a LOAD of kind PRFM in release 1.2: class 0011,
# opcode {mode, 0110}, rd {0, Rt}, rn {0, Rn} or unused, rm {0, Rm} or
# unused, size 3. HINT is class 0101, opcode 0, registers 011111, size 0.
# Rt[4:3] is 11 already, so rd[4:3] need no gate.
foreach {register bits} {d1_class {1} d1_opcode {1 2 4 5} d1_size {0 1}} {
  foreach bit $bits {
    eco_gate_input "$register\[$bit\]" AND2x2_ASAP7_75t_R [eco_net hint_n]
  }
}
foreach {register bits} {d1_class {2} d1_rd {0 1 2} d1_rn {0 1 2 3 4} d1_rm {0 1 2 3 4}} {
  foreach bit $bits {
    eco_gate_input "$register\[$bit\]" OR2x2_ASAP7_75t_R [eco_net hint]
  }
}

eco_sweep_unloaded
eco_place_and_route $eco_dir M2 M6
eco_finish $eco_dir idu_tile $fill_cells
