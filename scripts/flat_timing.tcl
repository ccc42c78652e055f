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
set out_stem    [file rootname $out_file]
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

# A net counts as loaded when a leaf input or an output port hangs on it,
# at any level of the hierarchy.
proc net_is_loaded {net} {
    set iterator [$net connected_pin_iterator]
    set loaded 0
    while {!$loaded && [$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set direction [get_property $pin direction]
        if {[get_property $pin is_port]} {
            set loaded [expr {$direction eq "output"}]
        } else {
            set loaded [expr {$direction eq "input"}]
        }
    }
    $iterator finish
    return $loaded
}

# The extraction writes no net for a driver with nothing on it, such as the
# unused sum or carry of an adder cell, so such drivers are listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported]} {
    error "flat timing: cannot read the parasitic annotation report"
}
set unannotated {}
set unloaded    {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set port [get_ports -quiet $name]
    set pin  [expr {$port ne "" ? $port : [get_pins -quiet $name]}]
    if {$pin eq ""} {
        error "flat timing: the annotation report names $name, which is neither a pin nor a port"
    }
    # An input port that nothing reads has no net at all.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![net_is_loaded $net]} {
        lappend unloaded $name
    } else {
        lappend unannotated $name
    }
}
if {[llength $unannotated] + [llength $unloaded] != $reported} {
    error "flat timing: read [expr {[llength $unannotated] + [llength $unloaded]}] of $reported unannotated drivers"
}
puts "flat timing: $reported drivers without parasitics, [llength $unloaded] of them with nothing on their net"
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
# Spare flops have their clock tied low until a change uses them
# (Specification, section 12.3), so they are left out and counted apart.
set spare_pattern {(^|/)spare_[a-z0-9]+_flop_[0-9]+/CLK$}
set spare_flops   [lsearch -all -inline -regexp $unclocked $spare_pattern]
set unclocked     [lsearch -all -inline -not -regexp $unclocked $spare_pattern]
puts "flat timing: [llength $spare_flops] spare flop clock pins without a clock, left out"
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
                    unannotated unclocked unconstrained unloaded top_parasitics} \t]
puts $handle [join [list $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $block_instances] \
                    [llength $unannotated] [llength $unclocked] [llength $unconstrained] [llength $unloaded] \
                    $top_parasitics] \t]
close $handle
puts "flat timing: $top_cell $mode $corner setup $setup_wns ps (TNS $setup_tns), hold $hold_wns ps (TNS $hold_tns)"

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

# Worst path of each group, and the sum over the failing endpoints
set handle [open $out_stem.groups.tsv w]
puts $handle [join {check group wns_ps tns_ps failing startpoint endpoint} \t]
foreach {check delay} {setup max hold min} {
    set totals [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                          -slack_max 0] {
        set slack [$path_end slack]
        if {$slack < 0} {
            dict lappend totals [$path_end path_group_name] $slack
        }
    }
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1] {
        set group  [$path_end path_group_name]
        set losses [expr {[dict exists $totals $group] ? [dict get $totals $group] : {}}]
        set total  [expr {[llength $losses] ? [tcl::mathop::+ {*}$losses] : 0.0}]
        set start  [get_full_name [[[$path_end path] start_path] pin]]
        puts $handle [join [list $check $group [picoseconds [$path_end slack]] [picoseconds $total] \
                            [llength $losses] $start [get_full_name [$path_end pin]]] \t]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Endpoint and port slacks
# ----------------------------------------------------------------------------

# Every input pin of the top's own cells and every port, and each input of a
# block instance, where the slack is that of the worst path through it. The
# comparison with the top timed through the block's abstract reads these.
proc slack_text {object property} {
    set value [get_property $object $property]
    if {$value eq "" || abs($value) > 1e9} {
        return none
    }
    return [format %.1f $value]
}
set handle [open $out_stem.endpoints.tsv w]
puts $handle [join {kind name setup_ps hold_ps} \t]
foreach port [get_ports *] {
    puts $handle [join [list port [get_full_name $port] [slack_text $port slack_max] [slack_text $port slack_min]] \t]
}
foreach pin [get_pins -filter "direction == input" *] {
    set kind [expr {[get_property $pin is_hierarchical] ? "boundary" : "pin"}]
    set setup [slack_text $pin slack_max]
    set hold  [slack_text $pin slack_min]
    if {$setup ne "none" || $hold ne "none"} {
        puts $handle [join [list $kind [get_full_name $pin] $setup $hold] \t]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]
