# ============================================================================
# eco_common.tcl
# Gate-level patch, placement and routing steps of both ECOs
# ============================================================================

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

# Registers keep the names of the RTL with the synthesis suffix ($_DFF_P_
# and the like), so each is found by the part before the suffix. The
# database keeps the brackets of a name escaped.
proc eco_index_registers {} {
  global eco_registers
  set eco_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first "\$_" $name]
    if {$cut > 0} {
      dict set eco_registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
}

proc eco_register {name} {
  global eco_registers
  if {![dict exists $eco_registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $eco_registers $name]
}

proc eco_register_output {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives nothing"
  }
  return [$net getName]
}

# Cells, places and loaded outputs of the start database, against which new,
# moved and unloaded cells are found later.
proc eco_snapshot {} {
  global eco_before eco_loaded
  set eco_before [dict create]
  set eco_loaded [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[eco_drives_load $inst]} {
      dict set eco_loaded [$inst getName] 1
    }
  }
  eco_index_registers
}

proc eco_drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc eco_centroid {registers} {
  set x 0
  set y 0
  foreach name $registers {
    set location [[eco_register $name] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set count [llength $registers]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fill leaves the rows, and the router keeps its guides, so that only the
# nets that the patch touches are routed again.
proc eco_begin {} {
  remove_fillers
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A new gate is eco_NAME and its output net eco_NAME_net. Inputs are net
# names, in the order of the pins given. The gate is put at the location
# given, in database units, and legalized later.
proc eco_gate {name master pins inputs location} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco_$name]
  if {$inst eq "NULL"} {
    error "eco: cell eco_$name exists already"
  }
  foreach pin $pins input $inputs {
    set net [$block findNet $input]
    if {$net eq "NULL"} {
      error "eco: no net $input for eco_$name/$pin"
    }
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block [eco_net $name]]
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_net {name} {
  return eco_${name}_net
}

# A two-input gate in front of a register's D pin: A takes the register's
# old input and B the given net.
proc eco_gate_input {register master side_net} {
  set flop [eco_register $register]
  set d_pin [$flop findITerm D]
  set old_net [$d_pin getNet]
  set name [string map {[ _ ] {} . _} $register]
  $d_pin disconnect
  eco_gate $name $master {A B} [list [$old_net getName] $side_net] [$flop getLocation]
  $d_pin connect [[ord::get_db_block] findNet [eco_net $name]]
}

# Cells that the patch leaves without a load are removed and listed, until
# none is left. A cell that had no load at the start stays.
proc eco_sweep_unloaded {} {
  global eco_loaded eco_removed
  set eco_removed {}
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $eco_loaded [$inst getName]] || [eco_drives_load $inst]} {
        continue
      }
      lappend eco_removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      set found 1
    }
  }
  puts "eco: [llength $eco_removed] cells removed without a load"
}

# ----------------------------------------------------------------------------
# Repair, placement and routing
# ----------------------------------------------------------------------------

# Every cell of the start keeps its size and place. Repair may size the new
# gates and buffer their nets, and legalization moves only new cells.
proc eco_place_and_route {out_dir bottom_layer top_layer} {
  global eco_before
  set block [ord::get_db_block]

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_before [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $eco_before [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco_report_timing "placed, estimated wires"

  # Nets on a new, resized or moved cell lose their wires and are routed
  # again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name]
        && [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets on new or changed cells routed again"
  global_route -end_incremental -congestion_report_file [file join $out_dir eco_congestion.rpt]

  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $out_dir eco_drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

proc eco_report_timing {when} {
  puts "eco timing $when:"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# New and removed cells, with each new cell's place, for the record
proc eco_list_cells {path} {
  global eco_before eco_removed
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set out [open $path w]
  puts $out "change\tcell\tmaster\tx_um\ty_um"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match *FILLER* $master] || [string match *DECAP* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $out [format "added\t%s\t%s\t%.3f\t%.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach removed $eco_removed {
    puts $out "removed\t[lindex $removed 0]\t[lindex $removed 1]\t\t"
  }
  close $out
}

proc eco_finish {out_dir stem fill_cells} {
  global platform_dir
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  write_db      [file join $out_dir $stem.odb]
  write_def     [file join $out_dir $stem.def]
  write_verilog -remove_cells [lmap vt {L R SL} { string cat TAPCELL_ASAP7_75t_ $vt }] [file join $out_dir $stem.v]
  eco_list_cells [file join $out_dir eco_cells.tsv]

  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file join $out_dir $stem.spef]
  foreach corner $::flow_corners {
    read_spef -corner $corner [file join $out_dir $stem.spef]
  }
  eco_report_timing "after"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_design_area
  eco_check_margins
}

# The ECO keeps the margins of release 1.2 (Specification, section 11.3).
# Below them the stage stops, so that the patch point is moved or the cause
# sized before anything is signed off.
proc eco_check_margins {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco margins: setup %.1f ps, hold %.1f ps, against +10 and +5" $setup $hold]
  if {$setup < 10.0 || $hold < 5.0} {
    error "eco: the extracted slack is below the margins"
  }
}
