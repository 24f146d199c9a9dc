# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location and the scan enable tree
# -----------------------------------------------------------------------------

set ::scan_block [ord::get_db_block]
set ::scan_db    [ord::get_db]

# settings
set ::scan_max_length 1000
if { [info exists ::env(SCAN_MAX_CHAIN_LENGTH)] } {
  set ::scan_max_length $::env(SCAN_MAX_CHAIN_LENGTH)
}
set ::scan_fanout 8
if { [info exists ::env(SCAN_EN_FANOUT)] } {
  set ::scan_fanout $::env(SCAN_EN_FANOUT)
}
# Repeaters on the nets between the chains and their ports, in um: 400 um of
# wire is about 0.07 pF at the platform's estimate, which sg13g2_buf_2 drives
# with about 0.3 ns of slew at the slow corner (limits 0.6 pF and 2.5 ns).
set ::scan_repeater_distance 400
if { [info exists ::env(SCAN_REPEATER_DISTANCE)] } {
  set ::scan_repeater_distance $::env(SCAN_REPEATER_DISTANCE)
}
set ::scan_sw_region R_SW
set ::scan_ring_clock clk_ring
source [file join [file dirname [file dirname [file normalize [info script]]]] constraints scan_ports.tcl]
set ::scan_ring_chains $scan_ring_chains
set ::scan_sw_elements {}
if { [info exists ::env(SW_ELEMENTS)] } {
  set ::scan_sw_elements $::env(SW_ELEMENTS)
}
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set scan_chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set scan_chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# =============================================================================
# Netlist helpers
# =============================================================================

proc scan_is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc scan_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Port name at the root of a clock pin, through gates, buffers and inverters
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  if { ![dict exists $::scan_clock_roots $net] } {
    dict set ::scan_clock_roots $net [scan_clock_root_of_net $net]
  }
  return [dict get $::scan_clock_roots $net]
}
set ::scan_clock_roots [dict create]

proc scan_clock_root_of_net { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $depth > 0 } {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        return ""
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match *dbBTerm $driver] } {
      return [$driver getName]
    }
    set inst  [$driver getInst]
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" } {
      set iterm $clock
      continue
    }
    set inputs [scan_signal_inputs $inst]
    if { [llength $inputs] != 1 } {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Driver of a net behind any buffers
proc scan_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" || [string match *dbBTerm $driver] } {
      return $driver
    }
    set inst [$driver getInst]
    if { ![scan_is_buffer $inst] } {
      return $driver
    }
    set net [[lindex [scan_signal_inputs $inst] 0] getNet]
  }
  return NULL
}

# Net that a port reaches behind its own port buffers
proc scan_port_inner_net { bterm } {
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set out [[lindex $loads 0] getInst]
    set next NULL
    foreach iterm [$out getITerms] {
      if { [$iterm isOutputSignal] } {
        set next [$iterm getNet]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  return $net
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port_point { bterm } {
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER} } {
      set box [$bpin getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set die [$::scan_block getDieArea]
  return [list [$die xMin] [expr { ([$die yMin] + [$die yMax]) / 2 }]]
}

# Instance name as written in the netlist, without the database's escapes
proc scan_plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

proc scan_sw_key { inst } {
  set name [scan_plain_name $inst]
  foreach element $::scan_sw_elements {
    if { [string first "$element." $name] == 0 || [string first "$element/" $name] == 0 } {
      return $element
    }
  }
  set group [$inst getGroup]
  if { $group != "NULL" && [$group getRegion] != "NULL" \
         && [[$group getRegion] getName] == $::scan_sw_region } {
    return [lindex [split $name ./] 0]
  }
  return ""
}

# A synchronizer's first stage takes its D straight from another clock's flop,
# or from a constant (reset synchronizer), and its Q straight into a second
# stage of its own clock. A register that takes a qualified crossing's data
# straight from the other clock, such as a gated copy, drives logic instead.
proc scan_is_first_stage { flop clock } {
  set source [scan_source [[$flop findITerm D] getNet]]
  if { $source == "NULL" || [string match *dbBTerm $source] } {
    return 0
  }
  set inst   [$source getInst]
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_tie* $master] } {
    return [scan_feeds_stage $flop $clock]
  }
  if { [string match sg13g2_*df* $master] && [scan_clock_root [$inst findITerm CLK]] != $clock } {
    return [scan_feeds_stage $flop $clock]
  }
  return 0
}

# Whether a flop's Q reaches, through buffers only, the D pin of a flop of the same clock
proc scan_feeds_stage { flop clock } {
  set nets [list [[$flop findITerm Q] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [scan_is_buffer $load] } {
          foreach output [$load getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet]
            }
          }
        } elseif { [string match sg13g2_*df* [[$load getMaster] getName]] \
                     && [[$iterm getMTerm] getName] == "D" \
                     && [scan_clock_root [$load findITerm CLK]] == $clock } {
          return 1
        }
      }
    }
    set nets $next
  }
  return 0
}

# =============================================================================
# Location helpers
# =============================================================================

# Split {x y object} items into count groups of equal size by recursive bisection
proc scan_split { items count } {
  if { $count <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set low_count [expr { $count / 2 }]
  set cut [expr { int(round(double([llength $items]) * $low_count / $count)) }]
  return [concat \
    [scan_split [lrange $sorted 0 [expr { $cut - 1 }]] $low_count] \
    [scan_split [lrange $sorted $cut end] [expr { $count - $low_count }]]]
}

# Serpentine order through rows sized for equal spacing in x and y
proc scan_snake { items } {
  set count [llength $items]
  if { $count <= 2 } {
    return $items
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set y_low  [tcl::mathfunc::min {*}$ys]
  set width  [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_low) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - $y_low) }]
  set rows [expr { max(1, int(round(sqrt(double($count) * $height / $width)))) }]
  set keyed {}
  foreach item $items {
    set row [expr { min($rows - 1, int(double([lindex $item 1] - $y_low) * $rows / $height)) }]
    set x [lindex $item 0]
    lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_in_rows { point } {
  foreach row [$::scan_block getRows] {
    set box [$row getBBox]
    if { [lindex $point 0] >= [$box xMin] && [lindex $point 0] < [$box xMax] \
           && [lindex $point 1] >= [$box yMin] && [lindex $point 1] < [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Only R_SW is switched; the other regions are always-on fences that the cell may join.
proc scan_in_region { point } {
  set region [$::scan_block findRegion $::scan_sw_region]
  if { $region == "NULL" } {
    return 0
  }
  foreach box [$region getBoundaries] {
    if { [lindex $point 0] >= [$box xMin] && [lindex $point 0] <= [$box xMax] \
           && [lindex $point 1] >= [$box yMin] && [lindex $point 1] <= [$box yMax] } {
      return 1
    }
  }
  return 0
}

# Nearest row point outside the switched region, for a cell on VDD beside a switched flop.
# The floorplan leaves a gap without rows around the region, so nearer steps can miss.
proc scan_outside_point { point } {
  if { ![scan_in_region $point] } {
    return $point
  }
  set region [$::scan_block findRegion $::scan_sw_region]
  set x [lindex $point 0]
  set y [lindex $point 1]
  set best {}
  foreach step_um {2 6 10} {
    set step [expr { $step_um * [$::scan_block getDbUnitsPerMicron] }]
    foreach box [$region getBoundaries] {
      foreach candidate [list \
          [list [expr { [$box xMin] - $step }] $y] [list [expr { [$box xMax] + $step }] $y] \
          [list $x [expr { [$box yMin] - $step }]] [list $x [expr { [$box yMax] + $step }]]] {
        if { [scan_in_rows $candidate] && ![scan_in_region $candidate] } {
          if { $best == {} || [scan_distance $candidate $point] < [scan_distance $best $point] } {
            set best $candidate
          }
        }
      }
    }
    if { $best != {} } {
      return $best
    }
  }
  utl::error FLW 711 "No row outside the switched region near $point."
}

# Supplies as the reference cell has them, since the switched region's cells
# are joined to VDD_SW by script and not by the block's connection rules
proc scan_supply_like { inst reference } {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set twin [$reference findITerm [[$iterm getMTerm] getName]]
    if { $twin != "NULL" && [$twin getNet] != "NULL" } {
      $iterm connect [$twin getNet]
      if { [$twin isSpecial] } {
        $iterm setSpecial
      }
    }
  }
}

# Enable of the design's clamp nearest a point: the pin beside the switched data
proc scan_clamp_pass { point } {
  set best NULL
  set best_distance 0
  foreach clamp $::scan_design_clamps {
    set distance [scan_distance [scan_center $clamp] $point]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $clamp
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 722 "The design has no clamps to take an enable from."
  }
  return [[$best findITerm B] getNet]
}

proc scan_place { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr { [lindex $point 0] - [$master getWidth] / 2 }] \
                    [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# A port buffer as the flow's own, at the core's edge beside the port
proc scan_buffer_port { bterm { master sg13g2_buf_4 } } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 || ([llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]) } {
    return
  }
  set name   [$bterm getName]
  set buffer [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] "${name}_port_buf"]
  set inner  [odb::dbNet_create $::scan_block "${name}_port"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set core   [$::scan_block getCoreArea]
  set margin [expr { 5 * [$::scan_block getDbUnitsPerMicron] }]
  lassign [scan_port_point $bterm] x y
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  scan_place $buffer [scan_outside_point [list $x $y]]
  scan_supply_like $buffer $::scan_aon_reference
  utl::info FLW 725 "$name drives [llength $loads] pins through ${name}_port_buf."
}

# Rows by height, for the points that a cell can take
proc scan_index_rows {} {
  set ::scan_rows [dict create]
  set ::scan_row_base {}
  foreach row [$::scan_block getRows] {
    set box [$row getBBox]
    if { $::scan_row_base == {} || [$box yMin] < $::scan_row_base } {
      set ::scan_row_base [$box yMin]
    }
    set ::scan_row_height [expr { [$box yMax] - [$box yMin] }]
  }
  foreach row [$::scan_block getRows] {
    set box [$row getBBox]
    dict lappend ::scan_rows [expr { ([$box yMin] - $::scan_row_base) / $::scan_row_height }] \
      [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

# Nearest point on a row inside the switched region (switched 1) or outside it (0)
proc scan_free_point { point switched } {
  set margin [expr { 5 * [$::scan_block getDbUnitsPerMicron] }]
  set boxes {}
  set region [$::scan_block findRegion $::scan_sw_region]
  if { $region != "NULL" } {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lassign $point px py
  set center [expr { int(floor(double($py - $::scan_row_base) / $::scan_row_height)) }]
  set limit  [expr { abs($center) + [dict size $::scan_rows] }]
  set best {}
  set best_distance 0
  for { set step 0 } { $step <= $limit && ($best == {} || $step * $::scan_row_height <= $best_distance) } \
      { incr step } {
    foreach key [lsort -unique [list [expr { $center - $step }] [expr { $center + $step }]]] {
      if { ![dict exists $::scan_rows $key] } {
        continue
      }
      foreach span [dict get $::scan_rows $key] {
        lassign $span x1 x2 y1 y2
        set y [expr { ($y1 + $y2) / 2 }]
        if { $switched } {
          set free {}
          foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if { $y > $by1 + $margin && $y < $by2 - $margin } {
              lappend free [list [expr { max($x1, $bx1) + $margin }] [expr { min($x2, $bx2) - $margin }]]
            }
          }
        } else {
          set free [list [list [expr { $x1 + $margin }] [expr { $x2 - $margin }]]]
          foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if { $y < $by1 - $margin || $y > $by2 + $margin } {
              continue
            }
            set cut {}
            foreach interval $free {
              lassign $interval low high
              lappend cut [list $low [expr { min($high, $bx1 - $margin) }]] \
                          [list [expr { max($low, $bx2 + $margin) }] $high]
            }
            set free $cut
          }
        }
        foreach interval $free {
          lassign $interval low high
          if { $low > $high } {
            continue
          }
          set x [expr { min(max($px, $low), $high) }]
          set distance [expr { abs($x - $px) + abs($y - $py) }]
          if { $best == {} || $distance < $best_distance } {
            set best [list $x $y]
            set best_distance $distance
          }
        }
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 726 "No row [expr { $switched ? {inside} : {outside} }] the switched region near $point."
  }
  return $best
}

# Point on a row beside a port, inside the core
proc scan_port_side { bterm } {
  set core   [$::scan_block getCoreArea]
  set margin [expr { 5 * [$::scan_block getDbUnitsPerMicron] }]
  lassign [scan_port_point $bterm] x y
  set x [expr { min(max($x, [$core xMin] + $margin), [$core xMax] - $margin) }]
  set y [expr { min(max($y, [$core yMin] + $margin), [$core yMax] - $margin) }]
  return [scan_free_point [list $x $y] 0]
}

# Whether the straight line from a to b passes through a box
proc scan_crosses { a b box } {
  lassign $a ax ay
  lassign $b bx by
  lassign $box x1 y1 x2 y2
  set dx [expr { double($bx - $ax) }]
  set dy [expr { double($by - $ay) }]
  set low  0.0
  set high 1.0
  foreach {p q} [list [expr { -$dx }] [expr { double($ax - $x1) }] $dx [expr { double($x2 - $ax) }] \
                      [expr { -$dy }] [expr { double($ay - $y1) }] $dy [expr { double($y2 - $ay) }]] {
    if { $p == 0 } {
      if { $q < 0 } {
        return 0
      }
      continue
    }
    set ratio [expr { $q / $p }]
    if { $p < 0 } {
      set low [expr { max($low, $ratio) }]
    } else {
      set high [expr { min($high, $ratio) }]
    }
  }
  return [expr { $low < $high }]
}

# Corners of the path from a to b round the switched region, which has no
# always-on rows for the buffers along the wire
proc scan_route { from to } {
  set route [list $from]
  set region [$::scan_block findRegion $::scan_sw_region]
  if { $region == "NULL" } {
    return [list $from $to]
  }
  set core   [$::scan_block getCoreArea]
  set margin [expr { 10 * [$::scan_block getDbUnitsPerMicron] }]
  foreach box [$region getBoundaries] {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { ![scan_crosses [lindex $route end] $to $bounds] } {
      continue
    }
    set best {}
    set best_length 0
    foreach x [list [expr { [$box xMin] - $margin }] [expr { [$box xMax] + $margin }]] {
      foreach y [list [expr { [$box yMin] - $margin }] [expr { [$box yMax] + $margin }]] {
        if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
          continue
        }
        set corner [list $x $y]
        set length [expr { hypot($x - [lindex $route end 0], $y - [lindex $route end 1]) \
                         + hypot($x - [lindex $to 0], $y - [lindex $to 1]) }]
        if { $best == {} || $length < $best_length } {
          set best $corner
          set best_length $length
        }
      }
    }
    if { $best != {} } {
      lappend route $best
    }
  }
  lappend route $to
  return $route
}

# Point at a distance along a route
proc scan_route_point { route along } {
  set last [expr { [llength $route] - 2 }]
  for { set index 0 } { $index <= $last } { incr index } {
    set a [lindex $route $index]
    set b [lindex $route [expr { $index + 1 }]]
    set piece [scan_distance $a $b]
    if { $along <= $piece || $index == $last } {
      set share [expr { $piece > 0 ? min(1.0, double($along) / $piece) : 0.0 }]
      return [list [expr { round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])) }] \
                   [expr { round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])) }]]
    }
    set along [expr { $along - $piece }]
  }
  return [lindex $route end]
}

# Buffers at most scan_repeater_distance apart along a route from the net's
# driver, the first beside the driver when lead is set; returns the net at the
# route's end. Switched buffers join the region of the reference cell, whose
# supplies they take.
proc scan_repeat { net route name reference switched lead } {
  set spacing [expr { $::scan_repeater_distance * [$::scan_block getDbUnitsPerMicron] }]
  set length 0
  for { set index 1 } { $index < [llength $route] } { incr index } {
    incr length [scan_distance [lindex $route [expr { $index - 1 }]] [lindex $route $index]]
  }
  set count [expr { max(0, int(ceil(double($length) / $spacing)) - 1) }]
  set first [expr { $lead ? 0 : 1 }]
  for { set number $first } { $number <= $count } { incr number } {
    set point  [scan_route_point $route [expr { double($length) * $number / ($count + 1) }]]
    set buffer [odb::dbInst_create $::scan_block $::scan_repeater "${name}_$number"]
    set next   [odb::dbNet_create $::scan_block "${name}_${number}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    scan_place $buffer [scan_free_point $point $switched]
    scan_supply_like $buffer $reference
    if { $switched && [$reference getGroup] != "NULL" } {
      [$reference getGroup] addInst $buffer
    }
    set net $next
    incr ::scan_repeaters
  }
  return $net
}

# =============================================================================
# Flops by clock and power domain
# =============================================================================

set scan_groups [dict create]
set scan_unknown {}
foreach inst [$::scan_block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if { $clock == "" } {
    lappend scan_unknown [$inst getName]
    continue
  }
  set key [scan_sw_key $inst]
  set domain [expr { $key == "" ? "PD_AON" : "PD_SW:$key" }]
  dict lappend scan_groups [list $clock $domain] \
    [list {*}[scan_center $inst] $inst [scan_is_first_stage $inst $clock]]
}
set ::scan_design_clamps {}
foreach inst [$::scan_block getInsts] {
  if { [string match -nocase *clamp* [$inst getName]] && [string match sg13g2_and2_* [[$inst getMaster] getName]] } {
    set source [scan_source [[$inst findITerm A] getNet]]
    if { $source != "NULL" && ![string match *dbBTerm $source] && [scan_sw_key [$source getInst]] != "" } {
      lappend ::scan_design_clamps $inst
    }
  }
}

set ::scan_aon_reference NULL
dict for {group flops} $scan_groups {
  if { [lindex $group 1] == "PD_AON" } {
    set ::scan_aon_reference [lindex $flops 0 2]
  }
}
if { [llength $scan_unknown] > 0 } {
  utl::error FLW 712 "Flops with no clock port at the root: [lrange $scan_unknown 0 9]"
}

# =============================================================================
# Chain count per group
# =============================================================================

set scan_in_ports {}
set scan_out_ports {}
for { set index 0 } { [set bterm [$::scan_block findBTerm "scan_in\[$index\]"]] != "NULL" } { incr index } {
  lappend scan_in_ports $bterm
  lappend scan_out_ports [$::scan_block findBTerm "scan_out\[$index\]"]
}
set scan_ports [llength $scan_in_ports]
if { $::scan_ring_chains >= $scan_ports } {
  utl::error FLW 723 "scan_ring_chains ($::scan_ring_chains) leaves no clk_core chain of $scan_ports."
}

proc scan_needed { flops } {
  return [expr { ([llength $flops] + $::scan_max_length - 1) / $::scan_max_length }]
}

# Chains of one clock's groups: as many as each needs, spares to the longest chains
proc scan_share { groups total } {
  set counts [dict create]
  set spare $total
  dict for {group flops} $groups {
    dict set counts $group [scan_needed $flops]
    incr spare [expr { -[scan_needed $flops] }]
  }
  for {} { $spare > 0 } { incr spare -1 } {
    set longest {}
    set longest_length 0
    dict for {group count} $counts {
      set length [expr { double([llength [dict get $groups $group]]) / $count }]
      if { $length > $longest_length && $count < [llength [dict get $groups $group]] } {
        set longest $group
        set longest_length $length
      }
    }
    if { $longest == {} } {
      break
    }
    dict incr counts $longest
  }
  return $counts
}

# The clk_ring groups take the ports below scan_ring_chains, the clk_core groups the rest
set scan_classes [list \
  ring [dict filter $scan_groups script {group flops} { expr { [lindex $group 0] eq $::scan_ring_clock } }] \
       0 [expr { $::scan_ring_chains - 1 }] \
  core [dict filter $scan_groups script {group flops} { expr { [lindex $group 0] ne $::scan_ring_clock } }] \
       $::scan_ring_chains [expr { $scan_ports - 1 }]]
set scan_counts [dict create]
foreach {class groups first last} $scan_classes {
  set ports [expr { $last - $first + 1 }]
  set needed 0
  dict for {group flops} $groups {
    incr needed [scan_needed $flops]
  }
  utl::info FLW 713 "[dict size $groups] $class scan groups need at least $needed chains of $::scan_max_length flops; scan_in\[$first:$last\] gives $ports."
  dict for {group flops} $groups {
    utl::info FLW 714 "  [format {%-10s %-24s %7d flops} {*}$group [llength $flops]]"
  }
  if { $needed > $ports && $class == "ring" } {
    utl::error FLW 715 "The $::scan_ring_clock flops need $needed chains: raise scan_ring_chains in constraints/scan_ports.tcl."
  }
  if { $needed > $ports } {
    utl::error FLW 724 "NUM_SCAN must be at least [expr { $needed + $::scan_ring_chains }]."
  }
  set scan_counts [dict merge $scan_counts [scan_share $groups $ports]]
}

# =============================================================================
# Chains
# =============================================================================

# Within each clock's ports, ports in order along the edge take chains by the
# height of their first flop. A port without a chain gets an empty entry.
set scan_order {}
set scan_free {}
foreach {class groups first last} $scan_classes {
  set chains {}
  dict for {group flops} $groups {
    foreach part [scan_split $flops [dict get $scan_counts $group]] {
      set part [scan_snake $part]
      lappend chains [list [list $group $part] [lindex $part 0 1]]
    }
  }
  set free {}
  for { set index $first } { $index <= $last } { incr index } {
    lappend free [list $index {*}[scan_port_point [lindex $scan_in_ports $index]]]
  }
  set free   [lsort -integer -index 2 $free]
  set chains [lsort -integer -index 1 $chains]
  while { [llength $chains] < [llength $free] } {
    lappend chains {}
  }
  set scan_order [concat $scan_order $chains]
  set scan_free  [concat $scan_free $free]
}

# test mode behind its port buffer
set scan_test_mode [$::scan_block findBTerm test_mode]
if { $scan_test_mode == "NULL" || [$scan_test_mode getNet] == "NULL" } {
  utl::error FLW 716 "The design has no connected test_mode port."
}

# test_mode is held by case analysis in the flow, so the flow's port buffering skips it
scan_buffer_port $scan_test_mode
set scan_test_net [scan_port_inner_net $scan_test_mode]

set scan_and [$::scan_db findMaster sg13g2_and2_1]
set ::scan_repeater [$::scan_db findMaster sg13g2_buf_2]
set ::scan_repeaters 0
scan_index_rows
set scan_report {}
set scan_longest 0
foreach entry $scan_order port $scan_free {
  if { $entry == {} } {
    utl::warn FLW 721 "scan_out\[[lindex $port 0]\] has no chain: fewer flops than chains."
    continue
  }
  lassign [lindex $entry 0] group flops
  lassign $group clock domain
  set index [lindex $port 0]
  set in_point [lrange $port 1 2]

  # start nearest the port
  if { [scan_distance [lrange [lindex $flops end] 0 1] $in_point] \
         < [scan_distance [lrange [lindex $flops 0] 0 1] $in_point] } {
    set flops [lreverse $flops]
  }

  # Never end on a synchronizer's first stage: its Q would fan out to scan_out.
  set last [expr { [llength $flops] - 1 }]
  for { set position $last } { $position >= 0 && [lindex $flops $position 3] } { incr position -1 } {}
  if { $position < 0 } {
    utl::error FLW 717 "Chain $index holds only synchronizer first stages."
  }
  if { $position != $last } {
    set flops [concat [lrange $flops 0 [expr { $position - 1 }]] [lrange $flops [expr { $position + 1 }] end] \
                      [list [lindex $flops $position]]]
  }

  # scan in, through a buffer beside the port and repeaters to the first flop
  set in_port [lindex $scan_in_ports $index]
  set in_net  [scan_port_inner_net $in_port]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $::scan_block "scan_in_$index"]
    $in_port connect $in_net
  }
  set in_side [scan_port_side $in_port]
  if { $in_net == [$in_port getNet] } {
    set buffer [odb::dbInst_create $::scan_block $::scan_repeater "scan_in_${index}_port_buf"]
    set inner  [odb::dbNet_create $::scan_block "scan_in_${index}_port"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $inner
    scan_place $buffer $in_side
    scan_supply_like $buffer $::scan_aon_reference
    set in_net $inner
  }
  set first_point [scan_center [lindex $flops 0 2]]
  set in_route [scan_route $in_side [scan_free_point $first_point 0]]
  if { [scan_in_region $first_point] } {
    lappend in_route $first_point
  }
  set in_net [scan_repeat $in_net $in_route "scan_in_${index}_rep" $::scan_aon_reference 0 0]

  # shift path
  set previous $in_net
  foreach flop $flops {
    set inst [lindex $flop 2]
    set scd  [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan out, in place of the constant that the RTL drives
  set out_port [lindex $scan_out_ports $index]
  set out_net  [$out_port getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $::scan_block "scan_out_$index"]
    $out_port connect $out_net
  } else {
    set drivers {}
    set loads 0
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      $out_port disconnect
      set out_net [odb::dbNet_create $::scan_block "scan_out_$index"]
      $out_port connect $out_net
    } else {
      set emptied {}
      while { [llength $drivers] > 0 } {
        set inst [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set master [[$inst getMaster] getName]
        if { ![scan_is_buffer $inst] && ![string match sg13g2_tie* $master] } {
          utl::error FLW 720 "[$out_port getName] is driven by [$inst getName] ($master), not by a constant."
        }
        set inputs [lmap iterm [scan_signal_inputs $inst] { $iterm getNet }]
        foreach iterm [$inst getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $out_net } {
            lappend emptied [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach net $inputs {
          lappend emptied $net
          if { [llength [$net getBTerms]] > 0 } {
            continue
          }
          set driver NULL
          set left 0
          foreach iterm [$net getITerms] {
            if { [$iterm isOutputSignal] } {
              set driver [$iterm getInst]
            } else {
              incr left
            }
          }
          if { $left == 0 && $driver != "NULL" } {
            lappend drivers $driver
          }
        }
      }
      foreach net [lsort -unique $emptied] {
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
  }

  # A switched chain leaves through a clamp on VDD beside the region, enabled
  # like the design's own clamps; repeaters ahead of the clamp stay switched.
  set last_inst [lindex $flops end 2]
  set end_point [scan_center $last_inst]
  set shift_net [[$last_inst findITerm Q] getNet]
  set clamp NULL
  if { [string match PD_SW* $domain] } {
    set clamp_point [scan_outside_point $end_point]
    set shift_net [scan_repeat $shift_net [list $end_point $clamp_point] "scan_out_${index}_sw" $last_inst 1 1]
    set clamp [odb::dbInst_create $::scan_block $scan_and "scan_clamp_$index"]
    scan_place $clamp $clamp_point
    scan_supply_like $clamp $::scan_aon_reference
    [$clamp findITerm A] connect $shift_net
    [$clamp findITerm B] connect [scan_clamp_pass $clamp_point]
    set shift_net [odb::dbNet_create $::scan_block "scan_clamped_$index"]
    [$clamp findITerm X] connect $shift_net
    set end_point $clamp_point
  }

  # Every chain then passes a gate on test_mode and a buffer beside its port.
  # test_mode holds the gate in the flow, so the flow's repair never sees the
  # wire to the port: the repeaters stand ahead of the gate.
  set out_side  [scan_port_side $out_port]
  set shift_net [scan_repeat $shift_net [scan_route $end_point $out_side] "scan_out_${index}_rep" \
                   $::scan_aon_reference 0 [expr { $clamp == "NULL" }]]
  set gate [odb::dbInst_create $::scan_block $scan_and "scan_gate_$index"]
  scan_place $gate $out_side
  scan_supply_like $gate $::scan_aon_reference
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect $scan_test_net
  set gated [odb::dbNet_create $::scan_block "scan_gated_$index"]
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $::scan_block $::scan_repeater "scan_out_${index}_port_buf"]
  scan_place $buffer $out_side
  scan_supply_like $buffer $::scan_aon_reference
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $out_net

  lappend scan_report [list $index $clock $domain [lmap flop $flops { scan_plain_name [lindex $flop 2] }]]
  set scan_longest [expr { max($scan_longest, [llength $flops]) }]
}

# =============================================================================
# Scan enable tree
# =============================================================================

# Sinks behind the synthesized or port buffers, which are rebuilt below
set scan_en_port [$::scan_block findBTerm scan_en]
set scan_en_root [$scan_en_port getNet]
set scan_sinks {}
set scan_pending [list $scan_en_root]
set scan_old_buffers {}
while { [llength $scan_pending] > 0 } {
  set net [lindex $scan_pending 0]
  set scan_pending [lrange $scan_pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [scan_is_buffer $inst] } {
      lappend scan_old_buffers $inst
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend scan_pending [$out getNet]
        }
      }
    } else {
      lappend scan_sinks $iterm
    }
  }
}
foreach inst $scan_old_buffers {
  set outputs {}
  foreach out [$inst getITerms] {
    if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
      lappend outputs [$out getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Leaves per power domain, so a switched flop hears a buffer of its own region
set scan_by_domain [dict create]
foreach iterm $scan_sinks {
  set inst [$iterm getInst]
  set key [scan_sw_key $inst]
  dict lappend scan_by_domain $key [list {*}[scan_center $inst] $iterm]
}

set scan_buffer_leaf [$::scan_db findMaster sg13g2_buf_2]
set scan_buffer_node [$::scan_db findMaster sg13g2_buf_4]
set scan_buffers 0
set scan_levels 0

proc scan_tree_level { items master level group prefix } {
  set parts [scan_split $items [expr { ([llength $items] + $::scan_fanout - 1) / $::scan_fanout }]]
  set next {}
  set number 0
  foreach part $parts {
    set name "${prefix}_${level}_${number}_$::scan_buffer_serial"
    incr ::scan_buffer_serial
    incr number
    set buffer [odb::dbInst_create $::scan_block $master "${name}_buf"]
    set net    [odb::dbNet_create $::scan_block $name]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach item $part {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
      set x [expr { $x + [lindex $item 0] }]
      set y [expr { $y + [lindex $item 1] }]
    }
    set point [list [expr { $x / [llength $part] }] [expr { $y / [llength $part] }]]
    if { $group != "NULL" } {
      $group addInst $buffer
      scan_supply_like $buffer [[lindex $part 0 2] getInst]
    } else {
      set point [scan_outside_point $point]
      scan_supply_like $buffer $::scan_aon_reference
    }
    scan_place $buffer $point
    lappend next [list {*}$point [$buffer findITerm A]]
  }
  return $next
}

set ::scan_buffer_serial 0
set scan_tops {}
dict for {key items} $scan_by_domain {
  set group NULL
  if { $key != "" } {
    set group [[lindex $items 0 2] getInst]
    set group [$group getGroup]
  }
  if { [llength $items] > $::scan_fanout } {
    set items [scan_tree_level $items $scan_buffer_leaf 0 $group scan_en]
  }
  set scan_tops [concat $scan_tops $items]
}
for { set level 1 } { [llength $scan_tops] > $::scan_fanout } { incr level } {
  set scan_tops [scan_tree_level $scan_tops $scan_buffer_node $level NULL scan_en]
  set scan_levels $level
}
foreach item $scan_tops {
  [lindex $item 2] disconnect
  [lindex $item 2] connect $scan_en_root
}
utl::info FLW 718 "scan_en drives [llength $scan_sinks] pins through $::scan_buffer_serial buffers in [expr { $scan_levels + 1 }] levels."

# The tops spread over the die, a load for a strong buffer beside the port
scan_buffer_port $scan_en_port sg13g2_buf_8

# =============================================================================
# test_mode to the gates beside the ports
# =============================================================================

# The gates line the whole west edge: leaves of scan_fanout gates behind a
# buffer of their own, apart from the design's test_mode loads
set scan_test_items {}
foreach iterm [$scan_test_net getITerms] {
  if { [$iterm isInputSignal] && [string match scan_gate_* [[$iterm getInst] getName]] } {
    lappend scan_test_items [list {*}[scan_center [$iterm getInst]] $iterm]
  }
}
set scan_test_buffer [odb::dbInst_create $::scan_block $scan_buffer_node scan_test_buf]
set scan_test_gates  [odb::dbNet_create $::scan_block scan_test]
[$scan_test_buffer findITerm A] connect $scan_test_net
[$scan_test_buffer findITerm X] connect $scan_test_gates
scan_place $scan_test_buffer [scan_port_side $scan_test_mode]
scan_supply_like $scan_test_buffer $::scan_aon_reference
set ::scan_buffer_serial 0
foreach item [scan_tree_level $scan_test_items $scan_buffer_leaf 0 NULL scan_test] {
  [lindex $item 2] connect $scan_test_gates
}
utl::info FLW 728 "test_mode reaches [llength $scan_test_items] scan gates through scan_test_buf and $::scan_buffer_serial leaves."

# =============================================================================
# Chain list for the shift simulation
# =============================================================================

file mkdir [file dirname $scan_chain_file]
set stream [open $scan_chain_file w]
puts $stream "# chain clock domain length, then the flops from scan_in to scan_out"
foreach chain [lsort -integer -index 0 $scan_report] {
  lassign $chain index clock domain names
  puts $stream "chain $index $clock $domain [llength $names]"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream
utl::info FLW 727 "$::scan_repeaters repeaters on the nets between the chains and their ports."
utl::info FLW 719 "Stitched $scan_ports chains, the longest $scan_longest flops, listed in $scan_chain_file."
