# ============================================================================
# scan_swap.tcl
# Swap every flop for its scan twin
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold. Both store D
# and drive QN, so only SE and SI are new. SE joins scan_en here and SI is
# left open until the chains are stitched after global placement. The kit's
# masters differ in pin count, which swapMaster refuses, so each flop is
# rebuilt under its own name with its nets moved over.

set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}

# Flops that stay out of the chains are named by pattern in the level's
# settings (scan_exclusions). Each pattern must find a flop, so that a
# renamed register cannot drop out of the list unnoticed.
if {![info exists ::scan_exclusions]} {
    set ::scan_exclusions {}
}
set excluded {}
foreach pattern $::scan_exclusions {
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
            lappend excluded [$inst getName]
            incr found
        }
    }
    if {$found == 0} {
        error "scan swap: the exclusion $pattern matches no flop"
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        continue
    }
    if {[$inst getName] in $excluded} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for [$inst getName] ($name)"
    }
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${inst_name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}

# Any other flop left now would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst getName] in $excluded} {
        continue
    }
    if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan swap: $swapped flops, [llength $excluded] left out: [join $excluded {, }]"
