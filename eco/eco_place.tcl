# -----------------------------------------------------------------------------
# eco_place.tcl  New cells into the fill of the finished layout
# -----------------------------------------------------------------------------

# Only sites that fill cells cover are free, so every new cell lands where the
# flow's own legal placement left room, and no start cell but fill moves.

proc eco_is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc eco_inside {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc eco_region_boxes {name} {
  set region [$::eco_block findRegion $name]
  if {$region eq "NULL"} {
    utl::error FLW 971 "ECO: no region $name in the start database."
  }
  lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

# Fill runs by row: {x1 x2 switched orient site}
proc eco_fill_runs {} {
  set switched_boxes [eco_region_boxes R_SW]
  set demap_boxes    [eco_region_boxes R_DEMAP]
  set rows [dict create]
  foreach row [$::eco_block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth]]
  }
  set spans [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![eco_is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set runs {}
  dict for {y list} $spans {
    if {![dict exists $rows $y]} {
      continue
    }
    lassign [dict get $rows $y] orient site
    set x1 {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span low high
      if {$x1 ne {} && $low == $x2} {
        set x2 $high
        continue
      }
      if {$x1 ne {}} {
        lappend runs [list $x1 $x2 $y $orient $site]
      }
      lassign $span x1 x2
    }
    if {$x1 ne {}} {
      lappend runs [list $x1 $x2 $y $orient $site]
    }
  }

  # Split by domain: a run lies wholly inside R_SW or outside it, and
  # always-on cells keep out of the demapper's region, which holds its own group.
  set ::eco_rows [dict create]
  set count 0
  foreach run $runs {
    lassign $run x1 x2 y orient site
    set switched [expr {[lsearch -exact [lmap box $switched_boxes {eco_inside [list $x1 $y] $box}] 1] >= 0}]
    set pieces [list [list $x1 $x2]]
    if {!$switched} {
      foreach box $demap_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$y < $by1 || $y >= $by2} {
          continue
        }
        set cut {}
        foreach piece $pieces {
          lassign $piece low high
          if {$high <= $bx1 || $low >= $bx2} {
            lappend cut $piece
            continue
          }
          if {$low < $bx1} {
            lappend cut [list $low $bx1]
          }
          if {$high > $bx2} {
            lappend cut [list $bx2 $high]
          }
        }
        set pieces $cut
      }
    }
    foreach piece $pieces {
      dict lappend ::eco_rows $y [list {*}$piece $switched $orient $site]
      incr count
    }
  }
  set ::eco_row_ys [lsort -integer [dict keys $::eco_rows]]
  utl::info FLW 972 "ECO: $count runs of fill cells free for new cells."
}

# Places inst in the fill run of its domain nearest point, on the site grid,
# and takes its sites from the run. Rows are searched outward from the point.
proc eco_place {inst point switched} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign $point px py
  set order [lsort -real -index 1 [lmap y $::eco_row_ys {list $y [expr {abs($y + $height / 2 - $py)}]}]]
  set best {}
  set best_cost 0
  foreach entry $order {
    lassign $entry y dy
    if {$best ne {} && $dy >= $best_cost} {
      break
    }
    set index 0
    foreach run [dict get $::eco_rows $y] {
      lassign $run x1 x2 run_switched orient site
      if {$run_switched == $switched && $x2 - $x1 >= $width} {
        set x [expr {$px - $width / 2}]
        set x [expr {$x1 + $site * round(double($x - $x1) / $site)}]
        set x [expr {min(max($x, $x1), $x1 + $site * (($x2 - $x1 - $width) / $site))}]
        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best eq {} || $cost < $best_cost} {
          set best [list $y $index $x]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    utl::error FLW 973 "ECO: no free sites for [eco_plain [$inst getName]]."
  }
  lassign $best y index x
  set runs [dict get $::eco_rows $y]
  lassign [lindex $runs $index] x1 x2 run_switched orient site
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_unrouted $inst
  set left  [list $x1 $x $run_switched $orient $site]
  set right [list [expr {$x + $width}] $x2 $run_switched $orient $site]
  dict set ::eco_rows $y [lreplace $runs $index $index $left $right]
  return $best_cost
}

# Fill under new cells, by master
proc eco_clear_fill {insts} {
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed [dict create]
  foreach fill [$::eco_block getInsts] {
    if {![eco_is_fill $fill]} {
      continue
    }
    set box [$fill getBBox]
    if {![dict exists $boxes [$box yMin]]} {
      continue
    }
    foreach span [dict get $boxes [$box yMin]] {
      lassign $span x1 x2
      if {[$box xMax] > $x1 && [$box xMin] < $x2} {
        dict incr removed [[$fill getMaster] getName]
        odb::dbInst_destroy $fill
        break
      }
    }
  }
  return $removed
}

# Detailed placement of the new cells alone: every other placed cell is locked
# for it, and set back after.
proc eco_legalize {insts} {
  set new [dict create]
  foreach inst $insts {
    dict set new $inst 1
  }
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells legal and in fill: the fill under them removed, the rest of each
# gap filled again and every open supply pin joined by place, as the flow's
# finishing does
proc eco_settle {insts} {
  dict for {master count} [eco_clear_fill $insts] {
    dict incr ::eco_fill_removed $master $count
  }
  eco_legalize $insts
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  source [file join $::flow_dir final_supplies.tcl]
  check_placement
}
set ::eco_fill_removed [dict create]

# Only the new nets and those whose pins changed lose their wires, and only
# they are routed. The detailed router rips up and reroutes neighbours of a
# new wire even when these are fixed or dont_touch, so every other routed
# net is held meanwhile as a special net: its wire is detached and its
# shapes stand in as special wires, which the router treats as obstacles.
proc eco_route {out} {
  dict for {name net} $::eco_touched {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::eco_touched [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set ::eco_routed [$net getName] 1
    }
  }
  global_route -end_incremental
  set held [eco_hold_wires]
  detailed_route -output_drc [file join $out 6_route_drc.rpt] -verbose 1
  eco_release_wires $held

  # Free nets that the router took up and wired again
  set moved 0
  dict for {name shapes} $::eco_free {
    set net [$::eco_block findNet $name]
    if {[lsort $shapes] ne [lsort [eco_wire_shapes [$net getWire]]]} {
      dict set ::eco_routed $name 1
      incr moved
    }
  }
  utl::info FLW 976 "ECO: $moved of the free nets routed again."
  set ::eco_unrouted {}
}
set ::eco_unrouted {}

# Routed nets as special wires; returns {net wire} of each. A net with a
# shape on Metal1 or Metal2 over a cell placed since the last route stays
# free, since held it could block the access to that cell's pins;
# ::eco_free keeps its shapes.
proc eco_hold_wires {} {
  set margin [expr {[$::eco_block getDbUnitsPerMicron] / 5}]
  set grid   [expr {20 * [$::eco_block getDbUnitsPerMicron]}]
  set cells [dict create]
  foreach inst $::eco_unrouted {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    foreach bucket [eco_buckets $area $grid] {
      dict lappend cells $bucket $area
    }
  }

  set held {}
  set ::eco_free [dict create]
  foreach net [$::eco_block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set near {}
    set bounds [$wire getBBox]
    foreach bucket [eco_buckets [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $grid] {
      if {[dict exists $cells $bucket]} {
        lappend near {*}[dict get $cells $bucket]
      }
    }
    set shapes [eco_wire_shapes $wire]
    set blocks 0
    foreach shape $shapes {
      lassign $shape object box layer
      lassign $box x1 y1 x2 y2
      foreach cell [expr {$layer in {Metal1 Metal2} ? $near : {}}] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
          set blocks 1
          break
        }
      }
    }
    if {$blocks} {
      dict set ::eco_free [$net getName] $shapes
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special {*}[lindex $shape 0] NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  utl::info FLW 974 "ECO: [llength $held] routed nets held as special wires, [dict size $::eco_free] left free over new cells."
  return $held
}

# Grid squares that a box {x1 y1 x2 y2} touches
proc eco_buckets {box grid} {
  lassign $box x1 y1 x2 y2
  set buckets {}
  for {set x [expr {$x1 / $grid}]} {$x <= $x2 / $grid} {incr x} {
    for {set y [expr {$y1 / $grid}]} {$y <= $y2 / $grid} {incr y} {
      lappend buckets $x,$y
    }
  }
  return $buckets
}

# Shapes of a wire as {object box layer}, where object is {via x y} or
# {layer x1 y1 x2 y2} and layer is the via's bottom layer
proc eco_wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walk [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walk begin $wire
  while {[$walk next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list [list $via {*}[$shape getViaXY]] $box [[$via getBottomLayer] getName]]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list [list $layer {*}$box] $box [$layer getName]]
    }
  }
  return $shapes
}

proc eco_release_wires {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 975 "ECO: held net [$net getName] was routed."
    }
    $wire attach $net
  }
}

# Extraction at both corners
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  dsync_read_corner_spef $spef
}

# Start cells and the start nets that the ECO left alone, held from repair;
# returns what was held, for eco_release
proc eco_hold_start {start_cells} {
  set held {}
  foreach inst [$::eco_block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::eco_block getNets] {
    if {![dict exists $::eco_routed [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc eco_release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# Repair cell driven from R_SW
proc eco_driven_from_sw {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [eco_driver [$iterm getNet]]
      if {$driver ne "NULL" && [eco_in_sw [$driver getInst]]} {
        return 1
      }
    }
  }
  return 0
}
