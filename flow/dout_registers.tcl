# -----------------------------------------------------------------------------
# dout_registers.tcl  SRAM output registers beside their pins
# -----------------------------------------------------------------------------

# Each SRAM output drives one capture register. Global placement pulls these
# registers towards their loads, up to 350 um from the pin and past the other
# macro of the pair, while the SRAM allows 64 fF on an output. Each register
# stands just outside its macro's halo on the row of its pin instead, fixed
# (FIRM) so that legalization and the placement optimizer leave it. Repair can
# still resize it, so the registers are placed again before every detailed
# placement. A register that global placement has not yet placed is left.

# Index of the rows by their lower edge
proc dsync_dout_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  return $rows
}

proc dsync_dout_overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
      return 1
    }
  }
  return 0
}

proc dsync_dout_within {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 >= $ox1 && $x2 <= $ox2 && $y1 >= $oy1 && $y2 <= $oy2} {
      return 1
    }
  }
  return 0
}

proc dsync_dout_registers {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set rows  [dsync_dout_rows $block]
  if {[dict size $rows] == 0} {
    return
  }
  set row_ys      [lsort -integer [dict keys $rows]]
  set row_height  [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
  set first_row_y [lindex $row_ys 0]

  # Obstacles: blockages (halos among them), macros and fixed spare cells
  set halos     [dict create]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} {
      lappend obstacles $bounds
    }
    if {[$blockage getInstance] ne "NULL"} {
      dict set halos [[$blockage getInstance] getName] $bounds
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Region boxes: a member stays inside its own, any other cell outside all
  set region_boxes [dict create]
  set all_regions  {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend region_boxes [$region getName] $bounds
      lappend all_regions $bounds
    }
  }

  # Registers and their pins
  set jobs {}
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[dict exists $halos [$macro getName]]} {
      set halo [dict get $halos [$macro getName]]
    } else {
      set halo [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]
    }
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $macro && [$other isInputSignal]} {
          lappend loads $other
        }
      }
      if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
        continue
      }
      set register [$loads getInst]
      if {[$register getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list \
        west  [expr {$px - [$macro_box xMin]}] east  [expr {[$macro_box xMax] - $px}] \
        south [expr {$py - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $py}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      lappend jobs [list $register $side $px $py $halo]
    }
  }

  # Nearest free place outward from the halo, on the pin's row or the next ones
  set occupied {}
  set placed   0
  set missed   0
  set longest  0
  foreach job $jobs {
    lassign $job register side px py halo
    lassign $halo hx1 hy1 hx2 hy2
    set master [$register getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set group  [$register getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set inside [dict get $region_boxes [[$group getRegion] getName]]
    } else {
      set inside {}
    }
    set pin_row [expr {int(round(double($py - $first_row_y - $height / 2) / $row_height))}]
    set found {}
    foreach shift {0 1 2 3} {
      foreach step {0 1 -1 2 -2 3 -3} {
        set y [expr {$first_row_y + ($pin_row + $step) * $row_height}]
        if {$side in {south north}} {
          set y [expr {$side eq "south" ? $hy1 - ($shift + 1) * $row_height : $hy2 + $shift * $row_height}]
          set y [expr {$first_row_y + int(ceil(double($y - $first_row_y) / $row_height)) * $row_height}]
        }
        if {![dict exists $rows $y]} {
          continue
        }
        foreach span [dict get $rows $y] {
          lassign $span rx1 rx2 orient site
          switch $side {
            west    {set x [expr {$hx1 - ($shift + 1) * $width}]; set x [expr {$rx1 + int(floor(double($x - $rx1) / $site)) * $site}]}
            east    {set x [expr {$hx2 + $shift * $width}];       set x [expr {$rx1 + int(ceil(double($x - $rx1) / $site)) * $site}]}
            default {set x [expr {$px - $width / 2 + ($step * $width)}]; set x [expr {$rx1 + int(round(double($x - $rx1) / $site)) * $site}]}
          }
          set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          if {$x < $rx1 || $x + $width > $rx2
              || [dsync_dout_overlaps $box $obstacles] || [dsync_dout_overlaps $box $occupied]} {
            continue
          }
          if {$inside ne {} ? ![dsync_dout_within $box $inside] : [dsync_dout_overlaps $box $all_regions]} {
            continue
          }
          set found [list $x $y $orient]
          break
        }
        if {$found ne {}} {
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      incr missed
      continue
    }
    lassign $found x y orient
    $register setOrient $orient
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr placed
    set data_pin [[$register findITerm D] getBBox]
    set length [expr {abs(([$data_pin xMin] + [$data_pin xMax]) / 2 - $px) + abs(([$data_pin yMin] + [$data_pin yMax]) / 2 - $py)}]
    set longest [expr {max($longest, $length)}]
  }
  if {[llength $jobs] > 0} {
    utl::info FLW 804 [format "SRAM outputs: %d capture registers fixed beside their pins (pin to D at most %.1f um), %d without a place." \
      $placed [expr {double($longest) / $dbu}] $missed]
  }
}
