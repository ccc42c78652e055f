# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sdc_file  $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_RTL)
set boxes     [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set box_libs  [expr {[info exists ::env(SYNTH_BLACKBOX_LIBS)] ? $::env(SYNTH_BLACKBOX_LIBS) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set overrides [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]
set slvt_cap  28.0

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Every flop must have a scan twin for the swap to SDFH after the floorplan,
# so flops with Q only, falling-edge flops, latches and scan flops are barred.
# The tile takes no asynchronous flop either. The top keeps DFFASRHQN for the
# clear stage of its reset synchronizers, which is outside the chains.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
if {$top eq "idu_tile"} {
    lappend barred DFFASRHQN*
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]]
    }
}
read_liberty -dont_use $barred {*}$libs {*}$box_libs

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the register by register
# checks against the RTL and the scan swap see the RTL's flops.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The select network keeps one module per tile row, so that the layout can
# hold each row's gates in the spine beside its tiles.
if {$top eq "idu_top"} {
    set_keep_hierarchy {idu_top_compaction_row idu_top_compaction_terms}
}

set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
foreach parameter $overrides {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, as sign-off
# measures them, so no tree depth is added at the ports.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
report_results
report_estimate -path_count 20
write_netlist $out_dir/synth.v

# ----------------------------------------------------------------------------
# Cell count and threshold mix
# ----------------------------------------------------------------------------

set counts [dict create total 0 slvt 0 rvt 0 lvt 0 flops 0 box 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $boxes} {
        dict incr counts box
        continue
    }
    dict incr counts total
    set area [expr {$area + [get_property $cell area]}]
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_R  { dict incr counts rvt }
        *_ASAP7_75t_L  { dict incr counts lvt }
    }
    if {[string match DFF* $master]} {
        dict incr counts flops
    }
}
set total [dict get $counts total]
set slvt_share [expr {$total ? 100.0 * [dict get $counts slvt] / $total : 0.0}]

set report [open $out_dir/cells.txt w]
puts $report [format "%-14s %s" top $top]
puts $report [format "%-14s %d" cells $total]
puts $report [format "%-14s %.1f" area_um2 $area]
puts $report [format "%-14s %d" flops [dict get $counts flops]]
puts $report [format "%-14s %d" lvt_cells [dict get $counts lvt]]
puts $report [format "%-14s %d" rvt_cells [dict get $counts rvt]]
puts $report [format "%-14s %d" slvt_cells [dict get $counts slvt]]
puts $report [format "%-14s %.1f" slvt_pct $slvt_share]
puts $report [format "%-14s %d" blocks [dict get $counts box]]
close $report
puts "cells $total area $area flops [dict get $counts flops] slvt $slvt_share%"

if {$total == 0} {
    error "synthesis of $top gave no cells"
}
if {$slvt_share > $slvt_cap} {
    error [format "SLVT is %.1f%% of the cells of %s, above %.0f%%" $slvt_share $top $slvt_cap]
}
