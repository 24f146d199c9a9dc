# -----------------------------------------------------------------------------
# sw_buffers.tcl  Cells added by the flow put in their power domain
# -----------------------------------------------------------------------------

# Buffers, inverters and ties that repair, the clock tree and tie repair add
# join no group, so the detailed placer would move them out of R_SW, and the
# flow connects them to VDD. Before every detailed placement they are sorted:
#   - a cell driven from R_SW stands between a switched cell and its clamp, so
#     it joins R_SW (the clamp must be the first always-on cell);
#   - a cell inside R_SW whose loads are all in R_SW joins R_SW;
#   - any other added cell is always-on and leaves R_SW if it stands inside.
# The RTL clamps are pulled to the region's edge first, so that the switched
# side of each clamp stays short. Cells of the scan stitch keep what it set.

proc dsync_region_box {} {
  set block  [ord::get_db_block]
  set region [$block findRegion R_SW]
  if {$region eq "NULL"} {
    return {}
  }
  set box [lindex [$region getBoundaries] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc dsync_inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

# Nearest point on a row outside the region box. The always-on rows stand a
# row gap away from it, so points are tried at growing distances.
proc dsync_point_out {x y box rows gap} {
  lassign $box x1 y1 x2 y2
  set best {}
  set best_distance 1e18
  set candidates {}
  foreach distance [list $gap [expr {3 * $gap}] [expr {5 * $gap}]] {
    lappend candidates \
      [list [expr {$x1 - $distance}] $y] [list [expr {$x2 + $distance}] $y] \
      [list $x [expr {$y1 - $distance}]] [list $x [expr {$y2 + $distance}]]
  }
  foreach candidate $candidates {
    lassign $candidate cx cy
    set on_row 0
    foreach row $rows {
      lassign $row rx1 ry1 rx2 ry2
      if {$cx >= $rx1 && $cx < $rx2 && $cy >= $ry1 && $cy < $ry2} {
        set on_row 1
        break
      }
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$on_row && $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc dsync_point_in {x y box gap} {
  lassign $box x1 y1 x2 y2
  list [expr {min(max($x, $x1 + $gap), $x2 - $gap)}] [expr {min(max($y, $y1 + $gap), $y2 - $gap)}]
}

proc dsync_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc dsync_move {inst point} {
  set master [$inst getMaster]
  $inst setLocation \
    [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Location of the port that a clamp drives, directly or through one buffer
proc dsync_clamp_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        foreach out [[$load getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return {}
}

# Supply pin onto a net as the block's connection rules would join it: as a
# special connection, so the final DEF lists it under SPECIALNETS.
proc dsync_supply {iterm net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
  if {![$iterm isSpecial]} {
    $iterm setSpecial
    return 1
  }
  return 0
}

proc dsync_switched_buffers {} {
  set block [ord::get_db_block]
  set box   [dsync_region_box]
  if {$box eq {}} {
    return
  }
  set dbu    [$block getDbUnitsPerMicron]
  set region [$block findRegion R_SW]
  set group  [lindex [$region getGroups] 0]
  set gap    [expr {2 * $dbu}]

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {![dsync_inside [$row_box xMin] [$row_box yMin] $box]} {
      lappend rows [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
    }
  }

  # RTL clamps to the region's edge, unless within the strips beside it
  set clamps_moved 0
  set reach [expr {50 * $dbu}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_* $name] || ![string match *clamp* $name]
        || ![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    lassign [dsync_center $inst] x y
    lassign $box x1 y1 x2 y2

    # A clamp in front of a port stands on the region's edge facing that port:
    # pulled by its enable net, the serializer clamps had gathered at the north
    # edge, a millimetre from their pins on the south edge.
    set port [dsync_clamp_port $inst]
    if {$port ne {}} {
      lassign $port px py
      set edge [list [expr {min(max($px, $x1), $x2)}] [expr {min(max($py, $y1), $y2)}]]
      set point [dsync_point_out {*}$edge $box $rows $gap]
      if {$point ne {} && abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $reach} {
        dsync_move $inst $point
        incr clamps_moved
      }
      continue
    }

    set outer [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    if {[dsync_inside $x $y $outer] && ![dsync_inside $x $y $box]} {
      continue
    }
    set point [dsync_point_out $x $y $box $rows $gap]
    if {$point ne {}} {
      dsync_move $inst $point
      incr clamps_moved
    }
  }

  # Added cells, sorted until nothing changes
  set added {}
  foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [$inst getGroup] ne "NULL"
        || [string match scan_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend added $inst
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    set rest {}
    foreach inst $added {
      set drivers_sw 1
      set has_driver 0
      set loads_sw 1
      set has_load 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isInputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [$other getInst] ne $inst} {
              set has_driver 1
              if {[[$other getInst] getGroup] ne $group} {
                set drivers_sw 0
              }
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            set drivers_sw 0
          }
        } elseif {[$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal] && [$other getInst] ne $inst} {
              set has_load 1
              if {[[$other getInst] getGroup] ne $group} {
                set loads_sw 0
              }
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            set loads_sw 0
          }
        }
      }
      # Before placement (tie cells of the floorplan) a cell counts as inside.
      lassign [dsync_center $inst] x y
      set inside [expr {[$inst getPlacementStatus] in {NONE UNPLACED} || [dsync_inside $x $y $box]}]
      if {($has_driver && $drivers_sw) || ($inside && $has_load && $loads_sw)} {
        $region addInst $inst
        $group addInst $inst
        incr joined
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set added $rest
  }

  # Places and supplies
  set vdd    [$block findNet VDD]
  set vdd_sw [$block findNet VDD_SW]
  set vss    [$block findNet VSS]
  set moved_in  0
  set moved_out 0
  set supplied  0
  foreach inst [$group getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [string match scan_* [$inst getName]]} {
      continue
    }
    lassign [dsync_center $inst] x y
    if {[$inst getPlacementStatus] eq "PLACED" && ![dsync_inside $x $y $box]} {
      dsync_move $inst [dsync_point_in $x $y $box $gap]
      incr moved_in
    }
    if {$vdd_sw ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
          incr supplied [dsync_supply $iterm $vdd_sw]
        } elseif {[$iterm getSigType] eq "GROUND"} {
          incr supplied [dsync_supply $iterm [expr {[$iterm getNet] eq "NULL" ? $vss : [$iterm getNet]}]]
        }
      }
    }
  }
  foreach inst $added {
    lassign [dsync_center $inst] x y
    if {[$inst getPlacementStatus] eq "PLACED" && [dsync_inside $x $y $box]} {
      set point [dsync_point_out $x $y $box $rows $gap]
      if {$point ne {}} {
        dsync_move $inst $point
        incr moved_out
      }
    }
    if {$vdd ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
          incr supplied [dsync_supply $iterm $vdd]
        } elseif {[$iterm getSigType] eq "GROUND"} {
          incr supplied [dsync_supply $iterm [expr {[$iterm getNet] eq "NULL" ? $vss : [$iterm getNet]}]]
        }
      }
    }
  }
  utl::info FLW 801 "Switched domain: $joined added cells joined R_SW ($moved_in moved in), [llength $added] stay always-on ($moved_out moved out of R_SW), $clamps_moved clamps moved to its edge, $supplied supply pins connected."
}

# The detailed placer keeps every cell outside a group out of all regions,
# inclusive ones too. Global placement lets other cells share R_DEMAP (port
# buffers, repeaters, repair buffers on the demapper's nets); legalizing them
# pushed about 2,000 cells up to 640 um to its edge, into the junction west of
# R_SW. Such a cell joins R_DEMAP where it stands.
proc dsync_demapper_guests {} {
  set block  [ord::get_db_block]
  set region [$block findRegion R_DEMAP]
  if {$region eq "NULL"} {
    return
  }
  set group [lindex [$region getGroups] 0]
  # A cell that global placement left just outside the region, as port
  # buffers on the notch edge, would also be pushed round it. On a routed
  # layout, whose cells stay locked where they stand, only cells inside join
  # (an antenna diode beside the region joined it and was left outside in
  # layout L46).
  set reach [expr {[info exists ::dsync_guest_reach] ? $::dsync_guest_reach : 30}]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
        || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [dsync_center $inst] x y
    foreach box $boxes {
      if {[dsync_inside $x $y $box]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 802 "Demapper region: $joined cells placed in or beside R_DEMAP joined it."
}

# Clamps keep their cell. Pin swapping in the timing repair after the clock
# tree rebuilt one serializer clamp (sg13g2_and2) as a nor2b of another name,
# which no longer reads as an isolation cell. Sorting and detailed placement
# still move them; only repair leaves them alone.
proc dsync_keep_clamps {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *clamp* [$inst getName]] && [string match sg13g2_and2_* [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 803 "Clamps: $kept more cells kept from repair."
}

source [file join [file dirname [info script]] dout_registers.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]

# Every detailed placement of the stage buffers bare ports, places the SRAM
# capture registers again and sorts the added cells first.
if {[info commands ::dsync_detailed_placement] eq ""} {
  rename detailed_placement ::dsync_detailed_placement
  proc detailed_placement {args} {
    dsync_port_buffers
    dsync_dout_registers
    dsync_switched_buffers
    dsync_demapper_guests
    ::dsync_detailed_placement {*}$args
  }
}
dsync_port_buffers
dsync_dout_registers
dsync_switched_buffers
dsync_demapper_guests
dsync_keep_clamps
