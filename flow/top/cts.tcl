# ============================================================================
# cts.tcl
# Top timing repair and clock tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage placed
source [file join $common_dir checks.tcl]
set ::idu_scan_free 1
if {![read_constraints]} {
  error "the clock tree needs the constraints"
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Setup repair on the placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root buffer goes to the clk pin over the spine. Each tile's clk pin is
# a sink with the insertion delay of the tile's timing view, so the tree
# reaches it earlier than the top's flops by that delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# The fetch pins' earliest change is the mean clock arrival, so a bundle
# input register clocked at the mean needs about 36 ps of hold delay on every
# input at the fast corner (the derates on the insertion delay and the hold
# uncertainty). The tree builder pads the bundle clock gate's branch with a
# chain of single-load buffers to reach that mean. The lowest of them are
# removed and the gate takes its clock from the net above, so the register
# clocks early. Each buffer is about 30 ps at the slow corner, and a port
# register may sit at most 58.8 ps from the mean (the sign-off's port skew
# bar), hence bundle_clock_lift. The register's paths from the pins are
# short, and the tile input paths that it launches had more than 60 ps of
# hold margin with it at the mean.
set block        [ord::get_db_block]
set bundle_gate  [$block findInst u_bundle.u_clock_gate.u_icg]
set gate_clock   [$bundle_gate findITerm CLK]
set clock_net    [$gate_clock getNet]
set padding      {}
while {[llength $padding] < $bundle_clock_lift
       && [llength [$clock_net getITerms]] == 2 && [llength [$clock_net getBTerms]] == 0} {
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend padding $driver
  set clock_net [[$driver findITerm A] getNet]
}
$gate_clock disconnect
$gate_clock connect $clock_net
foreach buffer $padding {
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "bundle clock: [llength $padding] padding buffers removed, gate clocked from [$clock_net getName]"
detailed_placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

write_stage cts
