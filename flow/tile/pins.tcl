# ============================================================================
# pins.tcl
# Decode tile pins on the west edge
# ============================================================================

# Every pin faces the spine. The east column uses the tile as drawn and the
# west column mirrors it, so the west edge always meets the spine. Groups run
# from north to south in the order of the top's data flow: the broadcast
# arrives from the north band, the candidates leave towards the south band.

set pin_groups {
    broadcast  {instr[*] next_instr[*] bundle_pc[*] fuse_en[*] crack_mode[*]
                instr_valid next_valid slot_index[*] rst_n}
    resolver   {pair_cand uop_count[*] crack fuse_first fuse_second}
    clock      {clk}
    loop       {take_pop[*] take_load}
    candidates {cand0_uop0[*] cand0_uop1[*] cand0_base[*] cand0_increment[*]
                cand1_uop0[*] cand1_uop1[*] cand1_base[*] cand1_increment[*]}
    test       {scan_en test_mode scan_in[*] scan_out[*]}
}

set pin_names {}
set group_count 0
dict for {group patterns} $pin_groups {
    foreach pattern $patterns {
        set names [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend pin_names {*}[lsort -dictionary -decreasing $names]
    }
    lappend pin_names ""
    incr group_count
}
set pin_count [expr {[llength $pin_names] - $group_count}]
if {$pin_count != [llength [get_ports *]]} {
    error "pins: the groups hold $pin_count of [llength [get_ports *]] ports"
}

# ----------------------------------------------------------------------------
# Pitch along the edge
# ----------------------------------------------------------------------------

# A group gap counts as three pin steps. Each pin takes the layer, M4 or M6,
# whose next free track lies highest, and pins on one layer stay two tracks
# apart. M4 holds more pins than M6, which loses its strap bands.
set edge_margin 1.0
set step [expr {($die_height - 2.0 * $edge_margin) / ($pin_count + 3 * ($group_count - 1))}]

# M6 pins keep clear of the M6 supply straps, which run the full width.
set strap_bands {}
for {set y $m6_strap_offset} {$y < $die_height} {set y [expr {$y + $m6_strap_pitch}]} {
    lappend strap_bands [list [expr {$y - 0.15}] [expr {$y + 2 * $m6_strap_width + 0.096 + 0.15}]]
}

proc clear_of_straps {y bands} {
    foreach band $bands {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Placement on tracks, north to south
# ----------------------------------------------------------------------------

set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
set last_y [dict create M4 1e9 M6 1e9]
set y [expr {$die_height - $edge_margin}]
foreach name $pin_names {
    if {$name eq ""} {
        set y [expr {$y - 2 * $step}]
        continue
    }
    set best_layer ""
    set best_track -1
    foreach layer {M4 M6} {
        lassign [dict get $tracks $layer] offset pitch
        set track [expr {$offset + floor(($y - $offset) / $pitch) * $pitch}]
        while {$track > [dict get $last_y $layer] - 2 * $pitch
               || ($layer eq "M6" && ![clear_of_straps $track $strap_bands])} {
            set track [expr {$track - $pitch}]
        }
        if {$track > $best_track} {
            set best_track $track
            set best_layer $layer
        }
    }
    if {$best_track < $edge_margin} {
        error "pins: no room left on the west edge for $name"
    }
    place_pin -pin_name $name -layer $best_layer -location [list 0.25 $best_track] -pin_size [list 0.5 [expr {$best_layer eq "M4" ? 0.024 : 0.032}]]
    dict set last_y $best_layer $best_track
    set y [expr {$y - $step}]
}
