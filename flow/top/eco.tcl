# ============================================================================
# eco.tcl
# Top timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# The ECO runs once a mode. The functional pass repairs setup and hold on
# the routed database. The shift pass repairs hold alone, by the shift
# constraints, which time the reset pins and the APB flops on clk and which
# the earlier stages never read.
set eco_mode $::env(ECO_MODE)
if {$eco_mode eq "func"} {
  read_stage route
} else {
  read_stage eco_func
}
set ::idu_scan_free 1
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, so both corners read the same file.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $build_dir eco_${eco_mode}_before.spef]
foreach corner $::flow_corners {
  read_spef -corner $corner [file join $build_dir eco_${eco_mode}_before.spef]
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair can split an input port's loads and leave logic on the pin. Such a
# port gets one buffer again, at its pin, in front of all its loads. This
# runs ahead of the repair, so that setup repair sizes the new buffers, and
# again after it. A port that nothing reads (apb_penable and the upper
# apb_pwdata bits) gets no buffer, which would drive nothing.
proc buffer_split_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in {clk pclk test_mode}} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set pin_box [$bterm getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net
    incr mended
  }
  puts "eco: $mended input ports buffered again"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell that stands now keeps its place, so only new and resized cells
# move in legalization.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
buffer_split_ports
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
buffer_split_ports


set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "eco $eco_mode: [llength [$block getInsts]] cells after repair, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file [file join $build_dir eco_${eco_mode}_congestion.rpt]

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_route_layer \
  -output_drc [file join $build_dir eco_${eco_mode}_drc.rpt] -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

if {$eco_mode eq "func"} {
  write_stage eco_func
} else {
  write_stage eco
}
