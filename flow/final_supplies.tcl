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

set connected 0
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  set inside [expr {[$inst getGroup] eq $group ||
    ([lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax] &&
     [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    switch [$iterm getSigType] {
      POWER {
        $iterm connect [expr {$inside ? $vdd_sw : $vdd}]
        incr connected
      }
      GROUND {
        $iterm connect $vss
        incr connected
      }
    }
  }
}
clear_global_connect
utl::info FLW 901 "Supplies: $connected open supply pins connected by place, global rules cleared."
