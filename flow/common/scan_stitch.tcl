# ============================================================================
# scan_stitch.tcl
# Stitch the scan chains by location
# ============================================================================

# Needs scan_chains, the scan flops placed by global placement, and ports
# scan_in[i] and scan_out[i]. The flops are cut into horizontal bands of equal
# count, chain 0 at the south, and each band is walked as a serpentine of
# strips that starts and ends at the west edge, where the scan pins are.
# SDFH drives QN only, so every stage of a chain inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan stitch: $flop_count scan flops for $scan_chains chains"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

proc net_of {iterm block name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set strip_height [expr {int(3.0 * $dbu)}]
set old_nets {}
set old_drivers {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set band  [lrange $flops $first $last]

    # serpentine order inside the band
    set low  [lindex $band 0 2]
    set high [lindex $band end 2]
    set strips [expr {max(2, 2 * int(ceil(($high - $low + 1) / (2.0 * $strip_height))))}]
    set height [expr {($high - $low + 1.0) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach flop $band {
            if {min($strips - 1, int(([lindex $flop 2] - $low) / $height)) == $strip} {
                lappend members $flop
            }
        }
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 1 $members]
    }

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        error "scan stitch: no port scan_in\[$chain\]"
    }
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source_net
    }

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $source_net
        set source_net [net_of [$inst findITerm QN] $block "[$inst getName]__scan_q"]
    }

    # Last flop to scan_out. The RTL ties scan_out low, through a buffer or
    # straight from a tie cell. The buffer is kept and fed from the chain, a
    # bare tie is replaced by a buffer, and ties left without loads go.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan stitch: no driven port scan_out\[$chain\]"
    }
    set out_net [$scan_out getNet]
    set driver_term "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_term $iterm
        }
    }
    if {$driver_term ne "NULL" && [string match BUF* [[[$driver_term getInst] getMaster] getName]]} {
        set input [[$driver_term getInst] findITerm A]
        lappend old_nets [$input getNet]
        $input connect $source_net
    } else {
        if {$driver_term ne "NULL"} {
            lappend old_drivers [$driver_term getInst]
            $driver_term disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $source_net
        [$buffer findITerm Y] connect $out_net
    }

    lappend lengths [llength $order]
}

# tie cells that fed scan_out and now drive nothing
foreach net [lsort -unique $old_nets] {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        } else {
            lappend old_drivers [$term getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach driver [lsort -unique $old_drivers] {
    set loaded 0
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set loaded 1
        }
    }
    if {!$loaded && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
}

puts "scan stitch: $scan_chains chains of [join $lengths {, }] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "scan stitch: chains differ by more than one flop"
}
