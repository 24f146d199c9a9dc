# -----------------------------------------------------------------------------
# ties.tcl  SRAM constant pins on one tie cell per eight
# -----------------------------------------------------------------------------

# The SRAMs' BIST, mask and delay pins are constant, about 200 pins a block.
# Tie repair leaves a few tie cells with up to 64 loads across several blocks,
# and placement repair then gave nearly every pin a tie cell of its own (3,980
# in layout L23), which serve no timing. Each SRAM's constant pins are given
# here one tie cell for every eight neighbouring pins of one value, within the
# library's fanout limit of 8. The new ties' nets are kept from repair, which
# would otherwise give each pin its own tie cell again, and each tie joins its
# SRAM's power domain. The ties themselves stay free, so that the grid script
# can move the switched ones to VDD_SW.
set block      [ord::get_db_block]
set tie_fanout 8
set tie_output {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_value  {sg13g2_tiehi one sg13g2_tielo zero}

# Constant pins by SRAM and value
set groups    [dict create]
set old_ties  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $tie_output [$master getName]]} {
    continue
  }
  set net [[$inst findITerm [dict get $tie_output [$master getName]]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst || ![[$load getMaster] isBlock]} {
      continue
    }
    set pin_x [[$iterm getMTerm] getBBox]
    set pin_x [expr {[$pin_x xMin] + [$pin_x xMax]}]
    dict lappend groups [list [$master getName] [$load getName]] [list $pin_x $iterm]
  }
  lappend old_ties $inst
}

# One new tie for every eight pins along the block's edge
set added 0
dict for {key pins} $groups {
  lassign $key tie_master sram
  set master   [[ord::get_db] findMaster $tie_master]
  set out_name [dict get $tie_output $tie_master]
  set value    [dict get $tie_value $tie_master]
  set pins     [lsort -integer -index 0 $pins]
  set group    [[$block findInst $sram] getGroup]
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set name "[string map {/ .} $sram].tie_${value}_[expr {$first / $tie_fanout}]"
    set tie  [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $out_name] connect $net
    foreach pin [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
      set iterm [lindex $pin 1]
      $iterm disconnect
      $iterm connect $net
    }
    $net setDoNotTouch 1
    if {$group ne "NULL"} {
      [$group getRegion] addInst $tie
      $group addInst $tie
    }
    incr added
  }
}

# Ties left without a load
set removed 0
foreach inst $old_ties {
  set net [[$inst findITerm [dict get $tie_output [[$inst getMaster] getName]]] getNet]
  if {[$net getITermCount] <= 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 931 "Ties: $added tie cells for the constant pins of [llength [dict keys $groups]] SRAM pin groups, $removed tie cells removed"
