# -----------------------------------------------------------------------------
# final_supplies.tcl  Supplies of fill and late cells by domain
# -----------------------------------------------------------------------------

# The final report connects every cell again by the global rules, which would
# put the switched region's cells back on VDD. Cells whose supply pins are still
# open (fill, late repair) are connected here by place, and the rules are
# cleared so that the flow's own connection changes nothing.
set block  [ord::get_db_block]
set region [$block findRegion R_SW]
set group  [lindex [$region getGroups] 0]
set box    [lindex [$region getBoundaries] 0]
set vdd    [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]
set vss    [$block findNet VSS]

# A supply pin joined by script is not special, so the final DEF would list it
# under NETS and not with its net's other cells under SPECIALNETS.
set connected 0
set marked    0
set on_sw     0
set astray    {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  set inside [expr {[$inst getGroup] eq $group ||
    ([lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax] &&
     [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax])}]
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [expr {$type eq "GROUND" ? $vss : ($inside ? $vdd_sw : $vdd)}]
      incr connected
    }
    if {![$iterm isSpecial]} {
      $iterm setSpecial
      incr marked
    }
    if {$type eq "POWER" && [$inst getGroup] eq $group} {
      if {[$iterm getNet] eq $vdd_sw} {
        incr on_sw
      } else {
        lappend astray [$inst getName]
      }
    }
  }
}
if {[llength $astray] > 0} {
  utl::error FLW 902 "[llength $astray] cells of R_SW are not on VDD_SW, such as [lindex $astray 0]."
}
clear_global_connect
utl::info FLW 901 "Supplies: $connected open supply pins connected by place, $marked made special, $on_sw power pins of R_SW on VDD_SW, global rules cleared."
