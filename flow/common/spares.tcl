# ============================================================================
# spares.tcl
# Spare cell groups of both levels
# ============================================================================

# A group is spare_GROUP_KIND_INDEX, with its tie cells spare_GROUP_tiehi_0
# and spare_GROUP_tielo_0 on the nets spare_GROUP_high and spare_GROUP_low.
# Its gates and ties are placed and fixed at the floorplan. Its flops are
# only reserved there, by a placement blockage on each flop site, and are
# put in after the clock tree (spare_insert_flops).

# input pins of each kind, with the tie net that holds them
set spare_inputs {
  nand2 {A high B high}
  nor2  {A low B low}
  inv   {A high}
  ao22  {A1 high A2 high B1 low B2 low}
  buf   {A high}
  flop  {CLK low D low SE low SI low}
}

proc spare_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

# Spans [low high) of x already taken in the row at y, in database units
proc spare_taken {y height} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# First x at or after x that leaves width free of every taken span and
# inside the row
proc spare_free_x {row x width taken} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$origin + int(ceil(double($high - $origin) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "spares: no room in row [$row getName] for a cell of width $width"
  }
  return $x
}

proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $row
    }
  }
  error "spares: no row at $x $y"
}

# Places a group's gates, ties and flop sites in rows from the lower-left
# corner given (database units), at most row_width wide, and returns the
# group's bounding box. cells is a list of kind, master and count.
proc spare_place_group {group cells flops flop_master x y row_width} {
  global spare_inputs
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set row [spare_row_at $x $y]

  set high [odb::dbNet_create $block spare_${group}_high]
  set low  [odb::dbNet_create $block spare_${group}_low]
  set list [list [list tiehi TIEHIx1_ASAP7_75t_R 1] [list tielo TIELOx1_ASAP7_75t_R 1]]
  foreach cell $cells {
    lappend list $cell
  }

  set start $x
  set taken [spare_taken $y $row_height]
  set box [list $x $y $x [expr {$y + $row_height}]]
  set placed {}
  foreach cell $list {
    lassign $cell kind master_name count
    set master [spare_master $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set width [$master getWidth]
      if {$x + $width - $start > $row_width} {
        set y [expr {$y + $row_height}]
        set row [spare_row_at $start $y]
        set taken [spare_taken $y $row_height]
        set x $start
      }
      set x [spare_free_x $row $x $width $taken]
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend placed $inst
      lappend taken [list $x [expr {$x + $width}]]
      set x [expr {$x + $width}]
    }
  }

  # flop sites, held free by a blockage until the tree is built
  set master [spare_master $flop_master]
  for {set index 0} {$index < $flops} {incr index} {
    set width [$master getWidth]
    if {$x + $width - $start > $row_width} {
      set y [expr {$y + $row_height}]
      set row [spare_row_at $start $y]
      set taken [spare_taken $y $row_height]
      set x $start
    }
    set x [spare_free_x $row $x $width $taken]
    odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    lappend taken [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }

  # ties
  [[$block findInst spare_${group}_tiehi_0] findITerm H] connect $high
  [[$block findInst spare_${group}_tielo_0] findITerm L] connect $low
  foreach inst $placed {
    regexp "^spare_${group}_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> kind
    if {![dict exists $spare_inputs $kind]} {
      continue
    }
    foreach {pin tie} [dict get $spare_inputs $kind] {
      [$inst findITerm $pin] connect [expr {$tie eq "high" ? $high : $low}]
    }
  }
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  set xs {}
  set ys {}
  foreach inst $placed {
    set bbox [$inst getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# A group centred on the point given in um, snapped to a row
proc spare_group_at {group cells flops flop_master x_um y_um row_width_um} {
  set dbu [spare_dbu]
  set block [ord::get_db_block]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set first_y [lindex [[lindex $rows 0] getOrigin] 1]
  set width [expr {round($row_width_um * $dbu)}]

  set total 0
  foreach cell $cells {
    lassign $cell kind master count
    incr total [expr {$count * [[spare_master $master] getWidth]}]
  }
  incr total [expr {$flops * [[spare_master $flop_master] getWidth]}]
  incr total [expr {[[spare_master TIEHIx1_ASAP7_75t_R] getWidth] + [[spare_master TIELOx1_ASAP7_75t_R] getWidth]}]
  set row_count [expr {int(ceil(double($total) / $width))}]

  set x [expr {round($x_um * $dbu) - $width / 2}]
  set y [expr {round($y_um * $dbu) - $row_count * $row_height / 2}]
  set y [expr {$first_y + int(round(double($y - $first_y) / $row_height)) * $row_height}]
  set box [spare_place_group $group $cells $flops $flop_master $x $y $width]
  puts [format "spares: group %s at %.2f %.2f to %.2f %.2f um" $group \
          [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] \
          [expr {[lindex $box 2] / double($dbu)}] [expr {[lindex $box 3] / double($dbu)}]]
  return $box
}

# ----------------------------------------------------------------------------
# Flops after the clock tree
# ----------------------------------------------------------------------------

# Each hard blockage is a reserved flop site of the group whose tie cell
# lies nearest. The flop goes into the site with its inputs on the group's
# low net, and is then made untouchable.
proc spare_insert_flops {flop_master} {
  global spare_inputs
  set block [ord::get_db_block]
  set master [spare_master $flop_master]
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_tielo_0$} [$inst getName] -> group]} {
      lappend ties $group $inst
    }
  }
  if {[llength $ties] == 0} {
    error "spares: no spare group in the design"
  }
  set count [dict create]
  set inserted 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box dx] != [$master getWidth] || [$box dy] != [$master getHeight]} {
      continue
    }
    set best ""
    set best_distance 0
    foreach {group tie} $ties {
      set tie_box [$tie getBBox]
      set distance [expr {abs([$tie_box xMin] - [$box xMin]) + abs([$tie_box yMin] - [$box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    set index [expr {[dict exists $count $best] ? [dict get $count $best] : 0}]
    dict set count $best [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master spare_${best}_flop_$index]
    set row [spare_row_at [$box xMin] [$box yMin]]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    set low [$block findNet spare_${best}_low]
    $low setDoNotTouch 0
    foreach {pin tie} [dict get $spare_inputs flop] {
      [$inst findITerm $pin] connect $low
    }
    $low setDoNotTouch 1
    $inst setDoNotTouch 1
    # kept as a soft blockage, which records the site and lets the placer
    # accept the fixed flop in it
    $blockage setSoft
    incr inserted
  }
  global_connect
  puts "spares: $inserted flops put into their reserved sites"
}
