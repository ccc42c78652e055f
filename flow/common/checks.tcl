# ============================================================================
# checks.tcl
# Constraint, placement and supply checks of a stage
# ============================================================================

# Each check stops the stage with an error. Names in the constraints that
# match nothing are caught from the stage's log by the make rule.

proc check_constraints {} {
    set found [with_output_to_variable text { check_setup -verbose }]
    if {[string trim $text] ne ""} {
        puts $text
        error "checks: the constraints leave endpoints or ports unconstrained"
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
