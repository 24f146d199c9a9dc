# -----------------------------------------------------------------------------
# pdn_join.tcl  Ground joined across R_SW and supplies checked
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vss   [$block findNet VSS]
set region [$block findRegion R_SW]
set sw_box [lindex [$region getBoundaries] 0]

# -----------------------------------------------------------------------------
# Ground bridges
# -----------------------------------------------------------------------------

# The two grids stop short of the R_SW boundary, on the same tracks. Each VSS
# strap that ends at the boundary is joined to the one facing it across the
# gap by a piece of the same width on the same layer.
set reach [expr {round(25.0 * $dbu)}]
set straps {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer in {Metal4 Metal5 TopMetal1}} {
      lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set bridges [odb::dbSWire_create $vss ROUTED]
set tech [[ord::get_db] getTech]
foreach layer {Metal4 Metal5 TopMetal1} {
  set joined($layer) 0
}
foreach inner $straps {
  lassign $inner layer x1 y1 x2 y2
  set inside [expr {$x1 >= [$sw_box xMin] && $x2 <= [$sw_box xMax] && $y1 >= [$sw_box yMin] && $y2 <= [$sw_box yMax]}]
  set vertical [expr {$layer ne "Metal5"}]
  if {$vertical} {
    set at_edge [expr {$y1 - [$sw_box yMin] < $reach || [$sw_box yMax] - $y2 < $reach}]
  } else {
    set at_edge [expr {$x1 - [$sw_box xMin] < $reach}]
  }
  if {!$inside || !$at_edge} {
    continue
  }
  foreach outer $straps {
    lassign $outer other ox1 oy1 ox2 oy2
    if {$other ne $layer} {
      continue
    }
    if {$vertical} {
      if {$ox1 != $x1 || $ox2 != $x2} {
        continue
      }
      if {$oy2 < $y1 && $y1 - $oy2 < $reach} {
        odb::dbSBox_create $bridges [$tech findLayer $layer] $x1 $oy2 $x2 $y1 STRIPE
        incr joined($layer)
      } elseif {$oy1 > $y2 && $oy1 - $y2 < $reach} {
        odb::dbSBox_create $bridges [$tech findLayer $layer] $x1 $y2 $x2 $oy1 STRIPE
        incr joined($layer)
      }
    } else {
      if {$oy1 != $y1 || $oy2 != $y2} {
        continue
      }
      if {$ox2 < $x1 && $x1 - $ox2 < $reach} {
        odb::dbSBox_create $bridges [$tech findLayer $layer] $ox2 $y1 $x1 $y2 STRIPE
        incr joined($layer)
      }
    }
  }
}
puts "Ground: R_SW joined to the core grid by $joined(Metal4) Metal4, $joined(Metal5) Metal5 and $joined(TopMetal1) TopMetal1 bridges"
if {$joined(Metal4) + $joined(Metal5) + $joined(TopMetal1) == 0} {
  utl::error FLW 501 "VSS of R_SW is not joined to the core grid."
}

# -----------------------------------------------------------------------------
# SRAM supplies in R_SW
# -----------------------------------------------------------------------------

# The grid generator builds no macro grid for an SRAM inside R_SW (PDN-0232),
# so the SRAMs' Metal4 supply stubs are joined to the region's TopMetal1 straps
# here, by the via pair that the generator gives the core's upright SRAMs
# (Metal4 to Metal5, Metal5 to TopMetal1), wherever a strap of the same net
# crosses a whole stub and no Metal5 shape of another net is in the way.

# The generator names a via by its layers and size. The pair needed stands
# where a whole TopMetal1 strap of R_SW crosses a stub 2.81 um tall.
set strap_width 0
foreach swire [[$block findNet VDD_SW] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
      set strap_width [expr {[$box xMax] - [$box xMin]}]
      break
    }
  }
}
set via_low  NULL
set via_high NULL
foreach via [$block getVias] {
  if {[string match via4_5_${strap_width}_2810_* [$via getName]]} {
    set via_low $via
  }
  if {[string match via5_6_${strap_width}_2810_* [$via getName]]} {
    set via_high $via
  }
}
if {$via_low eq "NULL" || $via_high eq "NULL"} {
  utl::error FLW 503 "The core's SRAM via pair is missing, so R_SW's SRAMs cannot be joined."
}
set group [lindex [$region getGroups] 0]
set space [expr {round(0.6 * $dbu)}]
set via_half [expr {round(1.405 * $dbu)}]
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set top($name) {}
  set metal5($name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        TopMetal1 {lappend top($name) $rect}
        Metal5    {lappend metal5($name) $rect}
      }
    }
  }
}

proc overlaps {a b margin} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 + $margin && $bx1 < $ax2 + $margin && $ay1 < $by2 + $margin && $by1 < $ay2 + $margin}
}

set stacks 0
set bare 0
foreach inst [$group getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net  [$iterm getNet]
    set name [$net getName]
    set swire [odb::dbSWire_create $net ROUTED]
    set pin_vias 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set stub [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach strap $top($name) {
          lassign $strap tx1 ty1 tx2 ty2
          if {$tx1 < [$rect xMin] || $tx2 > [$rect xMax] || $ty1 > [$rect yMin] || $ty2 < [$rect yMax]} {
            continue
          }
          set landing [list $tx1 [$rect yMin] $tx2 [$rect yMax]]

          # Where a Metal5 strap of the same net crosses the stub, the grid
          # already has its TopMetal1 via there, and a second one beside it
          # breaks the cut spacing: the stub only gets its Metal4 to Metal5
          # via, on that strap.
          set strap5 {}
          foreach shape5 $metal5($name) {
            if {[overlaps $landing $shape5 0]} {
              set strap5 $shape5
              break
            }
          }
          if {$strap5 ne {}} {
            set x [expr {($tx1 + $tx2) / 2}]
            set y [expr {([lindex $strap5 1] + [lindex $strap5 3]) / 2}]
            set y [expr {min(max($y, [$rect yMin] + $via_half), [$rect yMax] - $via_half)}]
            odb::dbSBox_create $swire $via_low $x $y STRIPE
            incr pin_vias
            incr stacks
            continue
          }

          set blocked 0
          foreach other {VDD VDD_SW VSS} {
            if {$other eq $name} {
              continue
            }
            foreach shape5 $metal5($other) {
              if {[overlaps $landing $shape5 $space]} {
                set blocked 1
                break
              }
            }
          }
          if {$blocked} {
            continue
          }
          set x [expr {($tx1 + $tx2) / 2}]
          set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
          odb::dbSBox_create $swire $via_low  $x $y STRIPE
          odb::dbSBox_create $swire $via_high $x $y STRIPE
          incr pin_vias
          incr stacks
        }
      }
    }
    if {$pin_vias == 0} {
      utl::warn FLW 504 "[$inst getName] [[$iterm getMTerm] getName] has no via to the R_SW grid."
      incr bare
    }
  }
}
puts "Supplies: R_SW SRAM stubs joined to TopMetal1 by $stacks via pairs, $bare supply pins without any"
if {$bare > 0} {
  utl::error FLW 505 "$bare SRAM supply pins in R_SW are not joined to the grid."
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# No VDD wire may enter R_SW.
set vdd_inside 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMax] > [$sw_box xMin] && [$box xMin] < [$sw_box xMax] &&
        [$box yMax] > [$sw_box yMin] && [$box yMin] < [$sw_box yMax]} {
      incr vdd_inside
    }
  }
}
if {$vdd_inside > 0} {
  utl::error FLW 502 "$vdd_inside VDD shapes lie in R_SW."
}

# Supply pins per net, counted again after the grid
set vdd_sw [$block findNet VDD_SW]
set sw_insts [llength [[lindex [$region getGroups] 0] getInsts]]
set sw_pins 0
set sw_srams 0
foreach iterm [$vdd_sw getITerms] {
  incr sw_pins
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr sw_srams
  }
}
puts "Supplies: VDD_SW feeds $sw_pins pins ($sw_srams on SRAMs) of $sw_insts instances in R_SW; no VDD shape in R_SW"

foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning
}

# SRAM outputs
# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, which no
# load meets, so every repair pass buffered all 64 outputs of each SRAM and the
# buffers sat on the DOUT capture paths. The capture registers stand beside the
# pins, so these nets are kept as they are. The scan swap has to reconnect
# the registers first, so this follows the grid.
set dout_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
      $net setDoNotTouch 1
      incr dout_nets
    }
  }
}
puts "SRAM outputs: $dout_nets nets kept from repair"
