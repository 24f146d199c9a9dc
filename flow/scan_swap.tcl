# -----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flip-flop for its scan twin
# -----------------------------------------------------------------------------

# The kit's scan flops have no pin-compatible master (SCD and SCE are extra), so
# each flop is rebuilt under its own name. This must run before the power grid
# exists: the stock scan replacement crashes on this kit once the grid is built.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# scan masters
set scan_twin [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

# scan enable
set scan_en_port [$scan_block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 701 "The design has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_port connect $scan_en_net
}

# flops without a twin
set scan_missing {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match sg13g2_*df* $master_name] && ![string match sg13g2_sdf* $master_name] \
         && ![dict exists $scan_twin $master_name] } {
    lappend scan_missing "[$inst getName] ($master_name)"
  }
}
if { [llength $scan_missing] > 0 } {
  utl::error FLW 702 "Flops without a scan twin: [lrange $scan_missing 0 9]"
}

# swap
set scan_swapped 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    continue
  }
  set twin [$scan_db findMaster [dict get $scan_twin $master_name]]

  set name        [$inst getName]
  set group       [$inst getGroup]
  set region      [$inst getRegion]
  set status      [$inst getPlacementStatus]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set dont_touch  [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  $inst setDoNotTouch false
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    $iterm connect $net
    if { [$net isSpecial] } {
      $iterm setSpecial
    }
  }
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  if { $region != "NULL" } {
    $region addInst $scan_flop
  }
  if { $status != "NONE" } {
    $scan_flop setOrient $orientation
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus $status
  }
  $scan_flop setDoNotTouch $dont_touch

  # SCD waits on the flop's own Q until the chains are stitched. A shared tie
  # cell would form one net with every flop on it, which the placer pulls together.
  set q_iterm [$scan_flop findITerm Q]
  set q_net   [$q_iterm getNet]
  if { $q_net == "NULL" } {
    set q_net [odb::dbNet_create $scan_block "${name}_scan_q"]
    $q_iterm connect $q_net
  }
  [$scan_flop findITerm SCD] connect $q_net
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr scan_swapped
}

utl::info FLW 703 "Swapped $scan_swapped flops for scan flops."
