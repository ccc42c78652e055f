# ============================================================================
# checks.tcl
# Constraint, placement and supply checks of a stage
# ============================================================================

# Each check stops the stage with an error. Names in the constraints that
# match nothing are caught from the stage's log by the make rule.

# An input without an input delay still counts as constrained when every path
# from it ends at a set_max_delay, as the asynchronous resets do. Any other
# finding of check_setup stops the stage.
proc bounded_by_max_delay {port} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained \
                  -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return 0
    }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
            return 0
        }
    }
    return 1
}

proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose }
    set findings {}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*?)\.?$} $line -> count kind]} {
            dict set findings $kind $count
            continue
        }
        if {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
            if {[string match "input port*missing set_input_delay" $kind] && [bounded_by_max_delay $name]} {
                puts "checks: $name has no input delay and every path from it ends at a maximum delay"
                dict incr findings $kind -1
            } else {
                puts "checks: $kind: $name"
            }
            continue
        }
        set kind ""
    }
    set open 0
    dict for {kind count} $findings {
        if {$count > 0} {
            puts "checks: $count $kind"
            incr open $count
        }
    }
    if {$open} {
        error "checks: the constraints leave $open endpoints, ports or pins unconstrained"
    }
    puts "checks: every endpoint is constrained"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        set box [$inst getBBox]
        if {![$inst isPlaced]
            || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "checks: macro [$inst getName] is unplaced or outside the die"
        }
    }
    puts "checks: $count macros, all placed inside the die"
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "checks: $open supply pins are not on a supply net"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "checks: every supply pin is on the grid"
}
