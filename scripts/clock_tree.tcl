# ============================================================================
# clock_tree.tcl
# Clock insertion, skew and slew across both levels
# ============================================================================

# Sourced by flat_timing.tcl once the flat design is timed, and writes its
# tables beside that script's.

foreach name {out_stem block_instances mode corner} {
    if {![info exists $name]} {
        error "clock tree: $name is not set, source this from flat_timing.tcl"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# The insertion is the mean of the early and late arrival of the rising edge,
# so the 5% derates of the constraints cancel out of it.
proc clock_level {pin_name instances} {
    foreach instance $instances {
        if {[string first $instance/ $pin_name] == 0} {
            return $instance
        }
    }
    return top
}

# The arrival of a pin is read for all its clocks at once, so a register
# that two clocks reach is an error here; case analysis leaves one.
set handle [open $out_stem.clock_sinks.tsv w]
puts $handle [join {clock level pin insertion_ps early_ps late_ps} \t]
set sinks 0
set spare_flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name   [get_full_name $pin]
    set clocks [get_property $pin clocks]
    # Spare flops have their clock tied low until a change uses them
    # (Specification, section 12.3).
    if {[llength $clocks] == 0 && [regexp {(^|/)spare_[a-z0-9]+_flop_[0-9]+/CLK$} $name]} {
        incr spare_flops
        continue
    }
    if {[llength $clocks] != 1} {
        error "clock tree: [llength $clocks] clocks reach $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9} {
        error "clock tree: no clock arrival at $name"
    }
    puts $handle [join [list [get_name [lindex $clocks 0]] [clock_level $name $block_instances] $name \
                        [format %.1f [expr {($early + $late) / 2.0}]] [format %.1f $early] [format %.1f $late]] \t]
    incr sinks
}
close $handle
puts "clock tree: $sinks register clock pins, $spare_flops spare flops without a clock left out"

# ----------------------------------------------------------------------------
# Slew limits of the constraints
# ----------------------------------------------------------------------------

# The limits are read back from the constraints as the timer holds them, so
# that a limit set in any sourced file counts.
set sdc_copy $out_stem.clock_limits.sdc
write_sdc -no_timestamp $sdc_copy
set limits [dict create]
set handle [open $sdc_copy]
foreach line [split [read $handle] \n] {
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
        continue
    }
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+(.*)$} $line -> value objects]} {
        error "clock tree: cannot read the limit in: $line"
    }
    foreach clock [get_clocks -quiet [regsub -all {\[get_clocks\s+\{?([^\}\]]*)\}?\]} $objects {\1}]] {
        set clock_name [get_name $clock]
        if {![dict exists $limits $clock_name] || $value < [dict get $limits $clock_name]} {
            dict set limits $clock_name $value
        }
    }
}
close $handle

# ----------------------------------------------------------------------------
# Slew at every clock tree pin
# ----------------------------------------------------------------------------

# Every leaf pin on a net of a clock network: buffer, gate and mux pins, and
# the clock pins of the registers.
set tree_pins [dict create]
foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            dict set tree_pins [get_full_name $pin] $pin
        }
    }
}

set worst  [dict create]
set counts [dict create]
set over  {}
dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "clock tree: no slew at $name"
    }
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        dict incr counts $clock_name
        if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 1]} {
            dict set worst $clock_name [list $name $slew]
        }
        if {[dict exists $limits $clock_name] && $slew > [dict get $limits $clock_name]} {
            lappend over [list $clock_name $name $slew [dict get $limits $clock_name]]
        }
    }
}

set handle [open $out_stem.clock_slew.tsv w]
puts $handle [join {clock pins worst_pin worst_slew_ps limit_ps over} \t]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $worst $clock_name]} {
        error "clock tree: no tree pin carries $clock_name"
    }
    lassign [dict get $worst $clock_name] name slew
    set limit [expr {[dict exists $limits $clock_name] ? [dict get $limits $clock_name] : "none"}]
    set count [llength [lsearch -all -index 0 $over $clock_name]]
    puts $handle [join [list $clock_name [dict get $counts $clock_name] $name [format %.1f $slew] $limit $count] \t]
    puts "clock tree: $clock_name [dict get $counts $clock_name] tree pins, worst slew [format %.1f $slew] ps at $name,\
          limit $limit, $count over"
}
close $handle

set handle [open $out_stem.clock_over.tsv w]
puts $handle [join {clock pin slew_ps limit_ps} \t]
foreach entry $over {
    lassign $entry clock_name name slew limit
    puts $handle [join [list $clock_name $name [format %.1f $slew] $limit] \t]
}
close $handle
