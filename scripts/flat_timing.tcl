# ============================================================================
# flat_timing.tcl
# Flat timing of both levels, one mode and corner
# ============================================================================

# One session times one mode at one corner, because a view or a mean clock
# arrival computed with two corners loaded mixes them.

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_NETLISTS FLAT_SDC FLAT_TOP_SPEF FLAT_OUT} {
    if {![info exists ::env($name)]} {
        error "flat timing: $name is not set"
    }
}
set top_cell    $::env(FLAT_TOP)
set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set out_file    $::env(FLAT_OUT)
set block_cell  [expr {[info exists ::env(FLAT_BLOCK)] ? $::env(FLAT_BLOCK) : ""}]
set block_spef  [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]

set top_spef    $::env(FLAT_TOP_SPEF)

foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $top_spef $block_spef] {
    if {![file readable $file]} {
        error "flat timing: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release.lib*]
    }
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top_cell

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each instance of the block takes the block's own file under its path.
set block_instances {}
if {$block_cell ne ""} {
    set block_instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block_cell" *] { get_full_name $cell }]]
    if {![llength $block_instances]} {
        error "flat timing: $top_cell holds no instance of $block_cell"
    }
    foreach instance $block_instances {
        read_spef -path $instance $block_spef
    }
}

# A trial on a placed top has no top parasitics yet, and its wires then count as ideal.
if {$top_spef ne ""} {
    read_spef $top_spef
}

# A driver without parasitics counts only if its net has a load, since unread
# input ports carry no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "flat timing: cannot read the parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne "" && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        continue
    }
    lappend unannotated $name
}
puts "flat timing: [llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 9]"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Registers without a clock and untimed pins inside either level are gaps in
# the flat run. Unread input ports are left to the sign-off checks.
proc warned_names {options} {
    sta::redirect_string_begin
    check_setup -verbose {*}$options
    set text [sta::redirect_string_end]
    puts $text
    set names {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match Warning* $name]} {
            lappend names $name
        }
    }
    return $names
}
set unclocked     [warned_names -no_clock]
set unconstrained [lsearch -all -inline -glob [warned_names -unconstrained_endpoints] */*]

set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns  [picoseconds [sta::worst_slack_cmd min]]
set hold_tns  [picoseconds [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
report_clock_skew

set top_parasitics [expr {$top_spef eq "" ? "none" : "extracted"}]
set handle [open $out_file w]
puts $handle [join {mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps block_instances
                    unannotated unclocked unconstrained top_parasitics} \t]
puts $handle [join [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $block_instances] \
                    [llength $unannotated] [llength $unclocked] [llength $unconstrained] $top_parasitics] \t]
close $handle
puts "flat timing: $top_cell $mode $corner setup $setup_wns ps (TNS $setup_tns), hold $hold_wns ps (TNS $hold_tns)"
