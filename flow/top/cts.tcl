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
# Setup repair rebuilds cones of logic and leaves the cells that fed the old
# cone behind with nothing on their outputs, so those are removed after it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
eliminate_dead_logic
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root buffer goes to the clk pin over the spine. Each tile's clk pin is
# a sink with the insertion delay of the tile's timing view, so the tree
# reaches it earlier than the top's flops by that delay.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
detailed_placement

# The spare flops would stop the tree builder, so they go into their
# reserved sites only now.
if {$spare_cells} {
  source [file join $common_dir spares.tcl]
  spare_insert_flops $spare_flop
}

# tile clock leaves, one size down
if {$tile_clock_leaf ne ""} {
  set master [[ord::get_db] findMaster $tile_clock_leaf]
  foreach inst [tile_instances] {
    set net [[$inst findITerm clk] getNet]
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
      error "the clock pin of [$inst getName] is not on a leaf of its own"
    }
    [lindex $drivers 0] swapMaster $master
  }
  detailed_placement
}

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
eliminate_dead_logic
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
