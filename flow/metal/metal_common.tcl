# ============================================================================
# metal_common.tcl
# Spare-cell edits shared by both metal-only stages
# ============================================================================

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Every instance with its master, place, orientation and status, fill too
proc metal_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc metal_compare_cells {before after} {
  set changed {}
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      lappend changed "removed $name"
    } elseif {[dict get $after $name] ne $record} {
      lappend changed "changed $name"
    }
  }
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend changed "added $name"
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Spare edits
# ----------------------------------------------------------------------------
# A spare is taken by group and kind, lowest free index first. Its inputs
# leave the group's tie nets and its output gets a net of its own. Spares and
# ties are dont_touch, which the connection calls refuse, so the mark is
# lifted for the edit and set again before the database is written.

set metal_used    [dict create]
set metal_touched [dict create]
set metal_marked  {}
set metal_rows    {}

proc metal_touch {net} {
  global metal_touched
  dict set metal_touched [$net getName] $net
}

proc metal_unmark {object} {
  global metal_marked
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend metal_marked $object
  }
}

proc metal_remark {} {
  global metal_marked
  foreach object $metal_marked {
    $object setDoNotTouch 1
  }
}

proc metal_take {group kind} {
  global metal_used
  set block [ord::get_db_block]
  for {set index 0} {1} {incr index} {
    set inst [$block findInst spare_${group}_${kind}_$index]
    if {$inst eq "NULL"} {
      error "metal: no free $kind left in group $group"
    }
    if {![dict exists $metal_used [$inst getName]]} {
      break
    }
  }
  dict set metal_used [$inst getName] [list $group $kind]
  metal_unmark $inst
  return $inst
}

proc metal_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc metal_connect {inst pin net_name} {
  set net [metal_net $net_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    metal_unmark $tie
    metal_touch $tie
    $iterm disconnect
  }
  metal_unmark $net
  $iterm connect $net
  metal_touch $net
}

# The group's own tie of the given level
proc metal_tie {group level} {
  return spare_${group}_[dict get {1 high 0 low} $level]
}

# A gate on spares: each input pin named takes the net given, the others
# stay on their ties, and the output drives a new net metal_USE.
proc metal_gate {change use group kind pins inputs} {
  global metal_rows
  set inst [metal_take $group $kind]
  foreach pin $pins input $inputs {
    metal_connect $inst $pin $input
  }
  set output [odb::dbNet_create [ord::get_db_block] metal_$use]
  [$inst findITerm Y] connect $output
  metal_touch $output
  lappend metal_rows [list $inst $change $use]
  return metal_$use
}

# A gate in front of a register's D pin. The old D net moves to the pin
# named by old_pin, the other pins take the nets given, and the output
# drives the D pin.
proc metal_in_front {change use register group kind old_pin pins inputs} {
  global metal_rows metal_registers
  set flop [eco_register $register]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set inst [metal_take $group $kind]
  metal_touch $old_net
  $d_pin disconnect
  metal_connect $inst $old_pin [$old_net getName]
  foreach pin $pins input $inputs {
    metal_connect $inst $pin $input
  }
  set output [odb::dbNet_create [ord::get_db_block] metal_$use]
  [$inst findITerm Y] connect $output
  $d_pin connect $output
  metal_touch $output
  lappend metal_rows [list $inst $change $use]
  dict set metal_registers $register [list $inst [$old_net getName]]
  return metal_$use
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

proc metal_pin_list {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[$mterm getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [join $pins " "]
}

proc metal_write_allocation {path} {
  global metal_rows metal_used
  set out [open $path w]
  puts $out "# Spare cells taken by the metal-only stage, written by flow/metal/metal_common.tcl"
  puts $out "cell\tgroup\tkind\tmaster\tchange\tuse\tpins"
  foreach row $metal_rows {
    lassign $row inst change use
    lassign [dict get $metal_used [$inst getName]] group kind
    puts $out [join [list [$inst getName] $group $kind [[$inst getMaster] getName] $change $use \
                       [metal_pin_list $inst]] "\t"]
  }
  close $out
}

proc metal_write_changed {path} {
  global metal_touched
  set out [open $path w]
  foreach name [lsort [dict keys $metal_touched]] {
    puts $out $name
  }
  close $out
}

# The changed nets lose their wires, whose lengths are kept for the record
proc metal_destroy_wires {path} {
  global metal_touched
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "net\tstart_wire_um"
  dict for {name net} $metal_touched {
    set wire [$net getWire]
    puts $out [format "%s\t%.2f" $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $out
}

# Manhattan distance in um between two instances' origins
proc metal_distance {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
}

proc metal_pin_slack {inst pin kind} {
  return [get_property [get_pins "[$inst getName]/$pin"] [dict get {setup slack_max hold slack_min} $kind]]
}

proc metal_timing {tag when} {
  foreach corner $::flow_corners {
    puts [format "metal %s %-5s setup %7.1f ps  hold %7.1f ps  (%s)" $tag $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $when]
  }
}

# latest arrival at a pin, rise or fall
proc metal_pin_arrival {inst pin} {
  set pin [get_pins "[$inst getName]/$pin"]
  return [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}
