# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Groups are placed and fixed (FIRM) before the clock tree, so that the tree,
# repair and every later legalization build around them.

# Group contents: kind, cell, count
set ::spare_mix {
  nand2 sg13g2_nand2_1  2
  nor2  sg13g2_nor2_1   2
  inv   sg13g2_inv_1    2
  buf   sg13g2_buf_1    1
  mux2  sg13g2_mux2_1   1
  a21oi sg13g2_a21oi_1  1
  xor2  sg13g2_xor2_1   1
  dfrbp sg13g2_dfrbp_1  1
}

# Cells in the two rows of a group, west to east
set ::spare_rows {
  {dfrbp_0 mux2_0 xor2_0}
  {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 buf_0 a21oi_0 tielo_0 tielo_1 tielo_2 tiehi_0}
}

# The flop's reset is held inactive (high); every other input, its clock too, is low.
set ::spare_high_pins {dfrbp RESET_B}

proc spare_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

proc spare_within {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 >= $ox1 && $x2 <= $ox2 && $y1 >= $oy1 && $y2 <= $oy2} {
      return 1
    }
  }
  return 0
}

# Row span of one domain that holds x1 to x2 on row index k
proc spare_row_span {rows k x1 x2 switched} {
  if {![dict exists $rows $k]} {
    return {}
  }
  foreach span [dict get $rows $k] {
    lassign $span rx1 rx2 orient site on_sw
    if {$on_sw == $switched && $x1 >= $rx1 && $x2 <= $rx2} {
      return $span
    }
  }
  return {}
}

# Nearest free place of one domain to a point: both rows of the footprint on
# the domain's rows, clear of obstacles, and wholly in or out of each other
# region. Gives the footprint's west edge, its lower row and the region's
# group that it joins.
proc spare_free_place {px py switched obstacles} {
  dict with ::spare_place {}
  set near {}
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x2 > $px - $search - $width && $x1 < $px + $search + $width
        && $y2 > $py - $search - $height && $y1 < $py + $search + $height} {
      lappend near $box
    }
  }
  set k0 [expr {int(round(($py - $height / 2.0 - $row_y0) / $row_height))}]
  foreach offset $offsets {
    lassign $offset distance dk di
    set k [expr {$k0 + $dk}]
    set span [spare_row_span $rows $k [expr {$px - $width / 2.0 + $di * $step_x}] \
      [expr {$px + $width / 2.0 + $di * $step_x}] $switched]
    if {$span eq {}} {
      continue
    }
    lassign $span rx1 rx2 orient site
    set x [expr {$rx1 + int(round(($px - $width / 2.0 + $di * $step_x - $rx1) / $site)) * $site}]
    set y [expr {$row_y0 + $k * $row_height}]
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[spare_row_span $rows $k $x [expr {$x + $width}] $switched] eq {}
        || [spare_row_span $rows [expr {$k + 1}] $x [expr {$x + $width}] $switched] eq {}
        || [spare_overlaps $box $near]} {
      continue
    }
    set joins {}
    set straddles 0
    foreach entry $other_regions {
      lassign $entry group boxes
      if {[spare_within $box $boxes]} {
        set joins $group
      } elseif {[spare_overlaps $box $boxes]} {
        set straddles 1
      }
    }
    if {!$straddles} {
      return [list $x $k $joins]
    }
  }
  return {}
}

# Row samples outside hard obstacles that no group of their domain reaches,
# farthest first
proc spare_uncovered {samples groups hard reach} {
  dict with ::spare_place {}
  set bucket [expr {int($reach)}]
  set centres [dict create]
  foreach entry $groups {
    lassign $entry column row letter x k switched
    set cx [expr {$x + $width / 2.0}]
    set cy [expr {$row_y0 + $k * $row_height + $height / 2.0}]
    dict lappend centres [list [expr {int($cx / $bucket)}] [expr {int($cy / $bucket)}] $switched] [list $cx $cy]
  }
  set far {}
  foreach point $samples {
    lassign $point x y switched
    set best 1e18
    set bx [expr {int($x / $bucket)}]
    set by [expr {int($y / $bucket)}]
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}] $switched]
        if {[dict exists $centres $key]} {
          foreach centre [dict get $centres $key] {
            set best [expr {min($best, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
          }
        }
      }
    }
    if {$best > $reach && ![spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $hard]} {
      lappend far [list $x $y $switched $best]
    }
  }
  return [lsort -real -decreasing -index 3 $far]
}

proc dsync_place_spares {{reach_um 150.0} {search_um 400.0}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::info FLW 821 "Spares: the design already holds spare cells; none added."
      return
    }
  }

  # Core, switched region and obstacles
  set core      [$block getCoreArea]
  set sw_region [$block findRegion R_SW]
  set sw_group  [lindex [$sw_region getGroups] 0]
  set sw_box    [lindex [$sw_region getBoundaries] 0]
  set sw_bounds [list [$sw_box xMin] [$sw_box yMin] [$sw_box xMax] [$sw_box yMax]]

  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Other regions: a group stands wholly inside one of their boxes and joins
  # the region's group, or wholly outside them.
  set other_regions {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "R_SW"} {
      continue
    }
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend other_regions [list [lindex [$region getGroups] 0] $boxes]
  }

  # Rows by index, each span marked switched or not
  set rows [dict create]
  set row_y0 [$core yMin]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    set on_sw [spare_within [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [list $sw_bounds]]
    set k [expr {int(round(double([$box yMin] - $row_y0) / $row_height))}]
    dict lappend rows $k [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $on_sw]
  }

  # Masters and the group's footprint
  set masters [dict create tielo [$db findMaster sg13g2_tielo] tiehi [$db findMaster sg13g2_tiehi]]
  foreach {kind cell count} $::spare_mix {
    dict set masters $kind [$db findMaster $cell]
  }
  dict for {kind master} $masters {
    if {$master eq "NULL"} {
      utl::error FLW 822 "Spares: no library cell for $kind."
    }
  }
  set width 0
  foreach cells $::spare_rows {
    set row_width 0
    foreach cell $cells {
      incr row_width [[dict get $masters [lindex [split $cell _] 0]] getWidth]
    }
    set width [expr {max($width, $row_width)}]
  }
  set height [expr {[llength $::spare_rows] * $row_height}]

  # Grid: the largest pitch that keeps every point of a cell within the reach
  # of its centre
  set reach  [expr {$reach_um * $dbu}]
  set core_w [$core dx]
  set core_h [$core dy]
  set columns [expr {int(ceil($core_w / ($reach * sqrt(2.0))))}]
  set grid_rows [expr {int(ceil($core_h / ($reach * sqrt(2.0))))}]
  set pitch_x [expr {double($core_w) / $columns}]
  set pitch_y [expr {double($core_h) / $grid_rows}]

  # Offsets of candidate places by distance: whole rows in y, 4.8 um in x
  set step_x  [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
  set search  [expr {$search_um * $dbu}]
  set offsets {}
  set reach_k [expr {int($search / $row_height)}]
  set reach_i [expr {int($search / $step_x)}]
  for {set dk -$reach_k} {$dk <= $reach_k} {incr dk} {
    for {set di -$reach_i} {$di <= $reach_i} {incr di} {
      set distance [expr {hypot($dk * $row_height, $di * $step_x)}]
      if {$distance <= $search} {
        lappend offsets [list $distance $dk $di]
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  # Row area of each domain in each grid cell. A cell gets a group of every
  # domain that holds a twentieth of its rows or more, so that the strips of
  # the other domain along R_SW's edges have groups of their own.
  set shares [dict create]
  dict for {k spans} $rows {
    set y1 [expr {$row_y0 + $k * $row_height}]
    set row [expr {int(floor(($y1 + $row_height / 2.0 - [$core yMin]) / $pitch_y))}]
    foreach span $spans {
      lassign $span rx1 rx2 orient site on_sw
      for {set column 0} {$column < $columns} {incr column} {
        set cx1 [expr {[$core xMin] + $column * $pitch_x}]
        set overlap [expr {min($rx2, $cx1 + $pitch_x) - max($rx1, $cx1)}]
        if {$overlap > 0} {
          dict incr shares [list $column $row $on_sw] [expr {int($overlap)}]
        }
      }
    }
  }
  set least [expr {$pitch_x * $pitch_y / $row_height / 20.0}]

  # Places on the grid
  set ::spare_place [dict create rows $rows offsets $offsets row_y0 $row_y0 row_height $row_height \
    width $width height $height step_x $step_x search $search other_regions $other_regions]
  set groups {}
  set longest 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
      set px [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set py [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
      foreach switched {0 1} {
        if {![dict exists $shares [list $column $row $switched]]
            || [dict get $shares [list $column $row $switched]] < $least} {
          continue
        }
        set found [spare_free_place $px $py $switched $obstacles]
        if {$found eq {}} {
          utl::error FLW 823 [format "Spares: no free place within %.0f um of grid point (%.1f, %.1f)." \
            $search_um [expr {$px / $dbu}] [expr {$py / $dbu}]]
        }
        lassign $found x k joins
        set y [expr {$row_y0 + $k * $row_height}]
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set moved [expr {hypot($x + $width / 2.0 - $px, $y + $height / 2.0 - $py) / $dbu}]
        set longest [expr {max($longest, $moved)}]
        lappend groups [list $column $row "" $x $k $switched $joins]
      }
    }
  }

  # Free row places still beyond the reach of every group of their domain,
  # where SRAM blocks pushed grid groups aside, get a group of their own,
  # named for its grid cell with a letter.
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sample [expr {20 * $dbu}]
  set samples {}
  dict for {k spans} $rows {
    set y [expr {$row_y0 + $k * $row_height + $row_height / 2}]
    foreach span $spans {
      lassign $span rx1 rx2 orient site on_sw
      for {set x [expr {$rx1 + $sample / 2}]} {$x < $rx2} {incr x $sample} {
        lappend samples [list $x $y $on_sw]
      }
    }
  }
  set uncovered [spare_uncovered $samples $groups $hard $reach]
  set added 0
  while {[llength $uncovered] > 0} {
    lassign [lindex $uncovered 0] sx sy switched
    set found [spare_free_place $sx $sy $switched $obstacles]
    if {$found eq {}} {
      utl::error FLW 826 [format "Spares: no free place within %.0f um of (%.1f, %.1f)." \
        $search_um [expr {$sx / $dbu}] [expr {$sy / $dbu}]]
    }
    lassign $found x k joins
    set y [expr {$row_y0 + $k * $row_height}]
    set column [expr {int(($x + $width / 2 - [$core xMin]) / $pitch_x)}]
    set row    [expr {int(($y + $height / 2 - [$core yMin]) / $pitch_y)}]
    set extras 0
    foreach entry $groups {
      lassign $entry other_column other_row other_letter
      if {$other_column == $column && $other_row == $row && $other_letter ne "" && [lindex $entry 5] == $switched} {
        incr extras
      }
    }
    set letter [string index "bcdefgh" $extras]
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lappend groups [list $column $row $letter $x $k $switched $joins]
    incr added
    set uncovered [spare_uncovered $uncovered $groups $hard $reach]
  }

  # Cells, ties and supplies
  set vdd    [$block findNet VDD]
  set vdd_sw [$block findNet VDD_SW]
  set vss    [$block findNet VSS]
  set cells  0
  set area   [dict create 0 0.0 1 0.0]
  set count  [dict create 0 0 1 0]
  foreach entry $groups {
    lassign $entry column row letter x k switched joins
    set prefix [format "spare_%s%02d_%02d%s" [expr {$switched ? "sw_" : ""}] $column $row $letter]
    set made [dict create]
    for {set line 0} {$line < [llength $::spare_rows]} {incr line} {
      set cx $x
      set cy [expr {$row_y0 + ($k + $line) * $row_height}]
      set orient [lindex [spare_row_span $rows [expr {$k + $line}] $x [expr {$x + $width}] $switched] 2]
      foreach cell [lindex $::spare_rows $line] {
        set kind   [lindex [split $cell _] 0]
        set master [dict get $masters $kind]
        set inst   [odb::dbInst_create $block $master "${prefix}_$cell"]
        $inst setOrient $orient
        $inst setLocation $cx $cy
        $inst setPlacementStatus FIRM
        if {$switched} {
          $sw_region addInst $inst
          $sw_group addInst $inst
        } elseif {$joins ne {}} {
          $joins addInst $inst
        }
        foreach iterm [$inst getITerms] {
          set type [$iterm getSigType]
          if {$type eq "POWER"} {
            $iterm connect [expr {$switched ? $vdd_sw : $vdd}]
            $iterm setSpecial
          } elseif {$type eq "GROUND"} {
            $iterm connect $vss
            $iterm setSpecial
          }
        }
        dict set made $cell $inst
        incr cx [$master getWidth]
        incr cells
        dict set area $switched [expr {[dict get $area $switched] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    }

    # Ties: the high pins on one tiehi, the low pins in sevens on the tielo cells
    set high_net [odb::dbNet_create $block "${prefix}_hi_0"]
    [[dict get $made tiehi_0] findITerm L_HI] connect $high_net
    set low_nets {}
    foreach tie {tielo_0 tielo_1 tielo_2} {
      set net [odb::dbNet_create $block "${prefix}_lo_[lindex [split $tie _] 1]"]
      [[dict get $made $tie] findITerm L_LO] connect $net
      lappend low_nets $net
    }
    set low 0
    dict for {cell inst} $made {
      set kind [lindex [split $cell _] 0]
      if {$kind in {tielo tiehi}} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[list $kind $pin] eq $::spare_high_pins} {
          $iterm connect $high_net
        } else {
          $iterm connect [lindex $low_nets [expr {$low / 7}]]
          incr low
        }
      }
    }
    if {$low > 21} {
      utl::error FLW 824 "Spares: $low low inputs in group $prefix, more than three ties serve."
    }
    foreach net [concat $low_nets [list $high_net]] {
      $net setDoNotTouch 1
    }
    # A flop kept from change stops the tree builder (ODB-0370), so the flop
    # is held by its fixed place alone.
    dict for {cell inst} $made {
      if {![string match dfrbp_* $cell]} {
        $inst setDoNotTouch 1
      }
    }
    dict incr count $switched
  }

  # Neighbours make room for the fixed groups.
  detailed_placement
  utl::info FLW 825 [format "Spares: %d groups on a %d by %d grid at %.1f by %.1f um and %d more where SRAMs leave gaps (%d on VDD_SW, %d on VDD), %d cells, %.0f um2 on VDD_SW and %.0f um2 on VDD, grid groups at most %.1f um from their grid points." \
    [expr {[llength $groups] - $added}] $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $added \
    [dict get $count 1] [dict get $count 0] $cells [dict get $area 1] [dict get $area 0] $longest]
}
