# ============================================================================
# scan_stitch.tcl
# Top chains: a tile chain, then a share of top flops
# ============================================================================

# Chain 4n+k enters at scan_in[4n+k], runs through chain k of tile n, and
# then through a share of the top's scan flops before scan_out[4n+k]. The
# flops are ordered as a serpentine of horizontal strips from the north edge
# down, and cut into shares in the order of the slots, so the chains of the
# northern tile rows take the northern flops. Each share tops its tile chain
# up to a 32nd of all the scan flops, so the whole chains differ by one flop
# at most. SDFH drives QN only, so every stage inverts.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Top flops in serpentine order
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set chain_count [expr {2 * $tile_rows * $tile_scan_chains}]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count top scan flops for $chain_count chains"
}

# last index of each chain's share in the order below
set total [expr {2 * $tile_rows * $tile_scan_flops + $flop_count}]
set share_ends {}
set taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile_chain [expr {$chain % $tile_scan_chains}]
  set tile_length [expr {($tile_chain + 1) * $tile_scan_flops / $tile_scan_chains - $tile_chain * $tile_scan_flops / $tile_scan_chains}]
  set tile_length_of($tile_chain) $tile_length
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set share [expr {$length - $tile_length}]
  if {$share < 1} {
    error "scan stitch: chain $chain would take $share top flops"
  }
  incr taken $share
  lappend share_ends [expr {$taken - 1}]
}
if {$taken != $flop_count} {
  error "scan stitch: the shares hold $taken of $flop_count top flops"
}

set strip [expr {round($scan_strip * $dbu)}]
set top_y [[$block getDieArea] yMax]
set order {}
foreach flop [lsort -integer -decreasing -index 2 $flops] {
  lappend order [linsert $flop end [expr {($top_y - [lindex $flop 2]) / $strip}]]
}
set serpentine {}
foreach index [lsort -integer -unique [lmap flop $order { lindex $flop 3 }]] {
  set members [lsearch -all -inline -index 3 $order $index]
  set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
  lappend serpentine {*}[lsort -integer $direction -index 1 $members]
}

# ----------------------------------------------------------------------------
# Chain ends in the core clock domain
# ----------------------------------------------------------------------------
# scan_out is timed on clk in the functional mode, so a chain that ended on
# an APB flop would be a crossing from pclk to the port. Where a share would
# end on a flop behind the APB clock mux (or on a synchronizer's first
# stage), the next suitable flop of the order is moved up to end it, and the
# shares keep their lengths.
proc clock_source {inst} {
  while {1} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
}

# A chain may end neither on an APB flop nor on a synchronizer's first stage.
proc poor_end {flop} {
  set inst [lindex $flop 0]
  expr {[string match $::scan_apb_clock_source [clock_source $inst]] || [string match *first_stage* [$inst getName]]}
}

set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $share_ends $chain]
  if {![poor_end [lindex $serpentine $last]]} {
    continue
  }
  incr moved
  for {set next [expr {$last + 1}]} {$next < $flop_count} {incr next} {
    if {![poor_end [lindex $serpentine $next]]} {
      break
    }
  }
  if {$next >= $flop_count} {
    error "scan stitch: no core flop is left to end chain $chain"
  }
  set core_flop [lindex $serpentine $next]
  set serpentine [linsert [lreplace $serpentine $next $next] $last $core_flop]
}
puts "scan stitch: $moved chain ends moved onto core flops"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set tiles [lsort -dictionary [lmap inst [tile_instances] { $inst getName }]]
set lengths {}
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tile [$block findInst [lindex $tiles [expr {$chain / $tile_scan_chains}]]]
  set tile_chain [expr {$chain % $tile_scan_chains}]

  # scan_in to the tile chain, in place of the RTL's tie
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "scan stitch: no port scan_in\[$chain\]"
  }
  set source_net [$scan_in getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source_net
  }
  set tile_in [$tile findITerm "scan_in\[$tile_chain\]"]
  if {[$tile_in getNet] ne "NULL"} {
    $tile_in disconnect
  }
  $tile_in connect $source_net
  set source_net [scan_net [$tile findITerm "scan_out\[$tile_chain\]"] "[$tile getName]__scan_out_$tile_chain"]

  # The last flop must not be a synchronizer's first stage, whose output
  # would then leave the block unsynchronized in the capture mode.
  set first [expr {$chain ? [lindex $share_ends [expr {$chain - 1}]] + 1 : 0}]
  set last  [lindex $share_ends $chain]
  set share [lrange $serpentine $first $last]
  if {[string match *first_stage* [[lindex $share end 0] getName]]} {
    set share [linsert [lrange $share 0 end-2] end [lindex $share end] [lindex $share end-1]]
    if {[string match *first_stage* [[lindex $share end 0] getName]]} {
      error "scan stitch: chain $chain would end on a synchronizer's first stage"
    }
  }
  foreach flop $share {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source_net
    set source_net [scan_net [$inst findITerm QN] "[$inst getName]__scan_q"]
  }

  # last flop to scan_out through a buffer. The port leaves the RTL's tie
  # net, which may feed other constants.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  if {[$scan_out getNet] ne "NULL"} {
    $scan_out disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $out_net
  lappend lengths [llength $share]
  lappend chain_lengths [expr {[llength $share] + $tile_length_of($tile_chain)}]
}

# ----------------------------------------------------------------------------
# Ties left without loads
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { set loaded 1 }
      }
      if {[llength [$net getBTerms]] > 0} { set loaded 1 }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}

puts "scan stitch: $chain_count chains, each a tile chain and [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] top flops, [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops a chain"
if {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
  error "scan stitch: the chains differ by more than one flop"
}
