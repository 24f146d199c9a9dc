# -----------------------------------------------------------------------------
# clock_trunk.tcl  clk_core trunk from the notch corner to taps of one arrival
# -----------------------------------------------------------------------------

# clk_core enters at the notch's inner corner. From a root buffer there, chains
# of strong buffers (one every 500 um at most, on wires of double width and
# spacing) branch out to taps. A tap is one buffer at the centre of a part of
# the clock's sinks: parts are made by halving a group of sinks along its
# longer side until each holds at most trunk_most sinks within trunk_span, so
# that the tree below each tap is three or four cells deep. The groups, for
# the always-on sinks and for those behind each channel's clock gate, are the
# port registers, the registers south of R_SW, the SRAM clock pins and the
# rest. The gates stand beside the root, so that gated and always-on taps
# share the cells from the pin but for the gate, which a matched pair of
# buffers stands for on the always-on side.
#
# The tree builder then works on the tap nets only, each tree bounded in skew,
# and after the tree clock_trunk_balance (called by the hook after the tree)
# reads each tap's mean arrival at the slow corner and puts delay buffers
# ahead of every earlier tap, so that all taps reach their sinks at one mean
# arrival: the gated taps, which sit one gate later, get the shorter delay.
# Run record r12 compares this structure with the tree of layout L38.

source [file join [file dirname [info script]] sw_buffers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::trunk_block   $block
set ::trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_count   0
set ::trunk_nets    {}

# Chain buffers stand at most this far apart; the cells set the pace.
set segment [expr {500 * $dbu}]

# A tap takes at most this many sinks within this span; a part of fewer than
# trunk_least sinks is not split for its span, as a few scattered registers
# would otherwise make taps of their own.
set ::trunk_most  300
set ::trunk_span  [expr {400 * $dbu}]
set ::trunk_least 96
set ::trunk_head_buffer 1
# A way shorter than this takes no chain: the source drives the next cell.
set ::trunk_short [expr {60 * $dbu}]

# The library's fanout limit
set ::trunk_fanout 8

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc trunk_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc trunk_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [trunk_point [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Cells go beside the SRAMs and their halos, not onto them: a point inside
# a keep-out moves to its nearest edge that lies free.
proc trunk_free {point} {
  foreach box $::trunk_keepouts {
    if {![trunk_inside $point $box]} {
      continue
    }
    lassign $point x y
    lassign $box x1 y1 x2 y2
    set best {}
    set best_distance 1e18
    foreach candidate [list [list [expr {$x1 - 1}] $y] [list [expr {$x2 + 1}] $y] \
                            [list $x [expr {$y1 - 1}]] [list $x [expr {$y2 + 1}]]] {
      set free 1
      foreach other $::trunk_keepouts {
        if {[trunk_inside $candidate $other]} {
          set free 0
          break
        }
      }
      set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
      if {$free && $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      return $best
    }
  }
  return $point
}

proc trunk_inside {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

proc trunk_place {inst point} {
  set point  [trunk_free $point]
  set master [$inst getMaster]
  $inst setLocation \
    [expr {round([lindex $point 0] - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $point 1] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# One buffer at point, driven from net; returns the net that it drives.
proc trunk_buffer {net point name {master {}}} {
  if {$master eq {}} {
    set master $::trunk_master
  }
  set inst [odb::dbInst_create $::trunk_block $master clock_trunk_$name]
  set out  [odb::dbNet_create $::trunk_block clock_trunk_${name}_net]
  $out setSigType CLOCK
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  trunk_place $inst $point
  incr ::trunk_count
  lappend ::trunk_nets $out
  return $out
}

# Points every segment along a Manhattan path of corners, the last excluded.
proc trunk_path_points {corners segment} {
  set points {}
  set carried 0.0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x1 y1
    lassign [lindex $corners $index] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set at [expr {$segment - $carried}]
    while {$at < $length} {
      set share [expr {$at / $length}]
      lappend points [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
      set at [expr {$at + $segment}]
    }
    set carried [expr {$length - ($at - $segment)}]
  }
  return $points
}

# Buffers from net along the corners; padding buffers stand at the start.
proc trunk_chain {net corners padding segment name} {
  set start [lindex $corners 0]
  lassign $start sx sy
  lassign [lindex $corners end] ex ey
  if {abs($ex - $sx) + abs($ey - $sy) < $::trunk_short} {
    return $net
  }
  for {set index 0} {$index < $padding} {incr index} {
    set net [trunk_buffer $net $start ${name}_pad$index]
  }
  # The chain's own first buffer stands beside its source, so that a hub
  # drives short wires to eight chains rather than their first segments.
  if {$::trunk_head_buffer} {
    set net [trunk_buffer $net $start ${name}_head]
  }
  set index 0
  foreach point [trunk_path_points $corners $segment] {
    set net [trunk_buffer $net $point ${name}_$index]
    incr index
  }
  return $net
}

proc trunk_stages {corners segment} {
  llength [trunk_path_points $corners $segment]
}

proc trunk_move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# -----------------------------------------------------------------------------
# Floorplan by query
# -----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]]

# The root stands one row inside the core below the notch edge.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set root [list [lindex $root 0] [expr {[lindex $root 1] - 4 * $row_height}]]

set region [$block findRegion R_SW]
set sw_box [lindex [$region getBoundaries] 0]
set sw_x1 [$sw_box xMin]
set sw_y2 [$sw_box yMax]
set sw_group [lindex [$region getGroups] 0]

set halo [expr {40 * $dbu}]
set ::trunk_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Tiles as the floorplan left them; the switched ones reach the south edge,
# so that their strip of clamps and output registers counts with them.
set tiles {}
for {set chan 0} {[set property [odb::dbStringProperty_find $block tile_$chan]] ne "NULL"} {incr chan} {
  lassign [$property getValue] - x1 y1 x2 y2
  set box [list [expr {$x1 * $dbu}] [expr {$y1 * $dbu}] [expr {$x2 * $dbu}] [expr {$y2 * $dbu}]]
  if {$x1 * $dbu >= $sw_x1} {
    lset box 1 [$core yMin]
  }
  dict set tiles $chan $box
}

# West-column tiles are reached from the east side of their SRAM blocks, the
# switched ones from the always-on strip north of R_SW.
set west_lane [expr {$sw_x1 - 40.0 * $dbu}]
foreach chan [dict keys $tiles] {
  set lane_x [lindex [dict get $tiles $chan] 2]
  set west_lane [expr {$lane_x < $sw_x1 ? min($west_lane, $lane_x) : $west_lane}]
}
set north_lane [expr {$sw_y2 + 8 * $row_height}]

# A Manhattan path from one point to another that keeps always-on wires out
# of R_SW: points east of R_SW's west edge are reached along the always-on
# lane north of it, or, south of it, along a lane west of it and the strip
# under it; west-column points along the lane east of the column's blocks.
proc trunk_corners {from to} {
  lassign $from fx fy
  lassign $to tx ty
  set west $::trunk_west_lane
  set north $::trunk_north_lane
  set sw_west $::trunk_sw_lane
  if {$tx >= $::trunk_sw_x1 && $ty < $::trunk_sw_y1} {
    return [list $from [list $sw_west $fy] [list $sw_west $ty] $to]
  }
  if {$tx >= $::trunk_sw_x1 && $fy >= $north} {
    return [list $from [list $fx $north] [list $tx $north] $to]
  }
  if {$tx < $west && $fx >= $west} {
    return [list $from [list $west $fy] [list $west $ty] $to]
  }
  return [list $from [list $tx $fy] $to]
}
set ::trunk_west_lane $west_lane
set ::trunk_north_lane $north_lane
set ::trunk_sw_x1 $sw_x1
set ::trunk_sw_y1 [$sw_box yMin]
set ::trunk_sw_lane [expr {$sw_x1 - 20 * $dbu}]
set ::trunk_segment $segment
# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

# Port registers: those behind the payload inputs and those ahead of the
# serializer outputs.
set input_registers [dict create]
foreach cell [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] {
  dict set input_registers [get_full_name $cell] 1
}
set output_registers [dict create]
foreach cell [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells] {
  dict set output_registers [get_full_name $cell] 1
}
if {[dict size $input_registers] == 0 || [dict size $output_registers] == 0} {
  utl::error FLW 725 "Clock trunk: no port registers found ([dict size $input_registers] ingress, [dict size $output_registers] serializer)."
}

proc trunk_plain {inst} {
  set name [$inst getName]
  regsub -all {\\} $name {} plain
  return $plain
}

# Sorts the clock pins of a net into groups: SRAM clock pins, port registers,
# registers south of R_SW and the rest. Returns a dict of group to iterms.
proc trunk_sort {iterms port_registers} {
  set groups [dict create sram {} port {} south {} rest {}]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups sram $iterm
    } elseif {[dict exists $port_registers [trunk_plain $inst]]} {
      dict lappend groups port $iterm
    } elseif {[lindex [trunk_point $inst] 1] < $::trunk_sw_y1} {
      dict lappend groups south $iterm
    } else {
      dict lappend groups rest $iterm
    }
  }
  return $groups
}

# Gates and the always-on sinks of clk_core
set gates {}
set always_on {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend always_on $iterm
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 726 "Clock trunk: clk_core drives no clock gate."
}

# Halving along the longer side until a part is small and near enough
proc trunk_split {iterms most span} {
  if {[llength $iterms] == 0} {
    return {}
  }
  set xs [lsort -real [lmap iterm $iterms {lindex [trunk_point [$iterm getInst]] 0}]]
  set ys [lsort -real [lmap iterm $iterms {lindex [trunk_point [$iterm getInst]] 1}]]
  set wide [expr {[lindex $xs end] - [lindex $xs 0]}]
  set tall [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $most && (max($wide, $tall) <= $span || [llength $iterms] < $::trunk_least)} {
    return [list $iterms]
  }
  set index [expr {$wide >= $tall ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $iterms {list [lindex [trunk_point [$iterm getInst]] $index] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  concat [trunk_split [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] $most $span] \
         [trunk_split [lmap pair [lrange $keyed $half end] {lindex $pair 1}] $most $span]
}

# Taps of one net's sinks: a list of {name kind iterms}. Kinds: reg for
# registers, sram for SRAM clock pins, which the balance sets early.
proc trunk_parts {iterms port_registers prefix} {
  set parts {}
  set groups [trunk_sort $iterms $port_registers]
  foreach group {port south rest} {
    set index 0
    foreach part [trunk_split [dict get $groups $group] $::trunk_most $::trunk_span] {
      lappend parts [list ${prefix}_${group}$index reg $part]
      incr index
    }
  }
  set index 0
  foreach part [trunk_split [dict get $groups sram] $::trunk_most $::trunk_span] {
    lappend parts [list ${prefix}_sram$index sram $part]
    incr index
  }
  return $parts
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

set tap_nets {}
set ::trunk_taps [dict create]

# The tap buffer at the centre of its sinks, driven from net
proc trunk_tap_buffer {net part} {
  lassign $part name kind iterms
  set tap [trunk_buffer $net [trunk_centre $iterms] ${name}_tap]
  trunk_move $iterms $tap
  dict set ::trunk_taps [$tap getName] [list $kind [lmap iterm $iterms {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  lappend ::trunk_tap_nets [$tap getName]
}

# Parts sorted into at most eight groups by halving their centres along the
# longer side, three times over.
proc trunk_groups {parts} {
  set groups [list $parts]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend next $group
        continue
      }
      set centres [lmap part $group {trunk_centre [lindex $part 2]}]
      set xs [lsort -real [lmap c $centres {lindex $c 0}]]
      set ys [lsort -real [lmap c $centres {lindex $c 1}]]
      set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
      set keyed [lsort -real -index 0 [lmap part $group c $centres {list [lindex $c $index] $part}]]
      set half [expr {[llength $keyed] / 2}]
      lappend next [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
      lappend next [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
    }
    set groups $next
  }
  lmap group $groups {if {[llength $group]} {set group} else continue}
}

# A group's hub stands where the way from the source first meets the box
# round the group's taps, so that no chain runs past the hub and back: on a
# Manhattan way, source to hub to tap is then as long as source to tap. Where
# that point lies off the rows (in the notch) or, for always-on taps, in
# R_SW, the tap nearest the group's centre serves instead.
proc trunk_hub_point {from group} {
  set centres [lmap part $group {trunk_centre [lindex $part 2]}]
  set xs [lsort -real [lmap c $centres {lindex $c 0}]]
  set ys [lsort -real [lmap c $centres {lindex $c 1}]]
  lassign $from fx fy
  set point [list [expr {min(max($fx, [lindex $xs 0]), [lindex $xs end])}] \
                  [expr {min(max($fy, [lindex $ys 0]), [lindex $ys end])}]]
  set switched [expr {[[[lindex [lindex [lindex $group 0] 2] 0] getInst] getGroup] eq $::trunk_sw_group}]
  if {[trunk_on_rows $point] && ($switched || ![trunk_inside $point $::trunk_sw_box])} {
    return $point
  }
  set sx 0.0
  set sy 0.0
  foreach c $centres {
    set sx [expr {$sx + [lindex $c 0]}]
    set sy [expr {$sy + [lindex $c 1]}]
  }
  set mid [list [expr {$sx / [llength $centres]}] [expr {$sy / [llength $centres]}]]
  set best [lindex $centres 0]
  foreach c $centres {
    if {abs([lindex $c 0] - [lindex $mid 0]) + abs([lindex $c 1] - [lindex $mid 1])
        < abs([lindex $best 0] - [lindex $mid 0]) + abs([lindex $best 1] - [lindex $mid 1])} {
      set best $c
    }
  }
  return $best
}

proc trunk_on_rows {point} {
  lassign $point x y
  foreach row $::trunk_rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
set ::trunk_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::trunk_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::trunk_sw_group $sw_group
set ::trunk_sw_box [list [$sw_box xMin] [$sw_box yMin] [$sw_box xMax] [$sw_box yMax]]

# The trunk from net at point from to every part: up to eight parts are
# reached each by a chain of their own; more are sorted into up to eight
# groups, each reached by a chain to a hub at the tap nearest the group's
# centre, from which the group's trunk goes on. Chains of a group share the
# way to its hub, so the trunk branches like a tree and not as one chain a tap.
proc trunk_tree {net from parts name} {
  if {[llength $parts] <= $::trunk_fanout} {
    set index 0
    foreach part $parts {
      set to [trunk_centre [lindex $part 2]]
      set end [trunk_chain $net [trunk_corners $from $to] 0 $::trunk_segment [lindex $part 0]]
      trunk_tap_buffer $end $part
      incr index
    }
    return
  }
  set index 0
  foreach group [trunk_groups $parts] {
    if {[llength $group] == 1} {
      trunk_tree $net $from $group ${name}_$index
      incr index
      continue
    }
    set hub_point [trunk_hub_point $from $group]
    set end [trunk_chain $net [trunk_corners $from $hub_point] 0 $::trunk_segment ${name}_$index]
    set hub [trunk_buffer $end $hub_point ${name}_${index}_hub]
    trunk_tree $hub $hub_point $group ${name}_$index
    incr index
  }
}

set ::trunk_tap_nets {}
set ::trunk_delays 0
set port_registers [dict merge $input_registers $output_registers]

# The root buffer stands beside the pin and drives the gates, which stand
# beside it, and a pair of buffers that match a gate and the buffer after it,
# from which the always-on trunk starts. Gated and always-on taps so share
# the same cells from the pin, with the gate's delay as the one difference.
set root_net [trunk_buffer $clock_net $root root]
set aon_net [trunk_buffer $root_net $root aon_gate]
set aon_net [trunk_buffer $aon_net $root aon_drive]
set aon_parts [trunk_parts $always_on $port_registers aon]
trunk_tree $aon_net $root $aon_parts aon

set gate_summary {}
foreach gate $gates {
  set chan [lindex [regexp -inline {\[(\d+)\\?\]} [$gate getName]] 1]
  if {$chan eq {}} {
    set chan [llength $gate_summary]
  }
  trunk_place $gate $root
  set gate_in [$gate findITerm CLK]
  $gate_in disconnect
  $gate_in connect $root_net
  set gated [[$gate findITerm GCLK] getNet]
  lappend ::trunk_nets $gated
  set sinks [lmap iterm [$gated getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set gate_net [trunk_buffer $gated $root gate${chan}_drive]
  set parts [trunk_parts $sinks $port_registers ch$chan]
  trunk_tree $gate_net $root $parts ch$chan
  lappend gate_summary "channel $chan [llength $parts]"
}
set tap_nets $::trunk_tap_nets

# Trunk wires take double width and spacing; the tap nets are the tree
# builder's and get its own rules.
create_ndr -name clock_trunk -width *2 -spacing *2
set ruled 0
foreach net $::trunk_nets {
  if {[$net getName] ni $tap_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}

# Supplies first: trunk cells inside R_SW whose loads are all switched join
# it, the rest stay always-on; then the trunk is legalized before the tree is
# built around it.
dsync_switched_buffers
detailed_placement

# No always-on sink may hang behind a switched trunk cell, and no always-on
# trunk cell may stand in R_SW.
proc trunk_domain_check {} {
  set block [ord::get_db_block]
  set region [$block findRegion R_SW]
  set group [lindex [$region getGroups] 0]
  set box [dsync_region_box]
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_* [$inst getName]]} {
      continue
    }
    lassign [dsync_center $inst] x y
    set switched [expr {[$inst getGroup] eq $group}]
    if {!$switched && [dsync_inside $x $y $box]} {
      lappend faults "[$inst getName] always-on inside R_SW"
    }
    if {$switched} {
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne $group} {
          lappend faults "[$inst getName] switched, drives always-on [[$load getInst] getName]"
          break
        }
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 728 "Clock trunk: [llength $faults] cells in the wrong domain, such as [lrange $faults 0 3]"
  }
}
trunk_domain_check

# Repair leaves the trunk as built.
proc trunk_freeze {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
      $inst setDoNotTouch 1
      set net [[$inst findITerm X] getNet]
      if {[$net getName] ni $::trunk_tap_nets} {
        $net setDoNotTouch 1
      }
    }
  }
}
trunk_freeze
foreach gate $gates {
  $gate setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Tree builder below the taps
# -----------------------------------------------------------------------------

# Each tap's tree is balanced in itself by the bound that DSYNC_CTS_TAP_ARGS
# gives (set with the layout tool's call); the taps are then evened out after
# the tree is built (clock_trunk_balance).
set cts_args [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}[expr {[info exists ::env(DSYNC_CTS_TAP_ARGS)] ? $::env(DSYNC_CTS_TAP_ARGS) : {}}] \
  -clk_nets [concat $tap_nets [[[$block findBTerm clk_ring] getNet] getName]]]
set ::env(CTS_ARGS) $cts_args

set sizes [lmap tap [dict keys $::trunk_taps] {llength [lindex [dict get $::trunk_taps $tap] 1]}]
utl::info FLW 721 "Clock trunk: $::trunk_count buffers, [llength $gates] gates at the root, $ruled nets with double width and spacing, [llength $tap_nets] taps of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] sinks ([llength $aon_parts] always-on; taps behind gates: [join $gate_summary {, }])."

# -----------------------------------------------------------------------------
# Taps evened out, after the tree is built
# -----------------------------------------------------------------------------

# Each tap's mean clock arrival over its sinks: the late arrival, which the
# flow's two-corner session takes at the slow corner.
proc clock_trunk_means {} {
  set means [dict create]
  dict for {tap entry} $::trunk_taps {
    lassign $entry kind pins
    set total 0.0
    set count 0
    foreach pin_name $pins {
      lassign $pin_name inst_name mterm
      set pin [get_pins -quiet "$inst_name/$mterm"]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 727 "Clock trunk balance: tap $tap has no timed sink."
    }
    dict set means $tap [expr {$total / $count}]
  }
  return $means
}

# SRAM clock pins are clocked this much ahead of the registers, as the tree of
# layout L38 had them: the SRAMs' data and address pins need about 1 ns of
# hold at the slow corner, and their read path has over 1 ns to spare.
set ::trunk_sram_lead 0.5

# Cells ahead of every tap that is earlier than its aim, beside it: the aim is
# the latest register tap's mean, less the SRAM lead for SRAM taps. Delay
# cells of 0.6 to 0.85 ns at the slow corner take the bulk, and buffers of
# 0.09 to 0.13 ns the rest; both counts are rounded down with the longer
# figure, as a tap padded beyond the aim would raise the aim of all others.
set ::trunk_coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ::trunk_coarse_step 0.85
set ::trunk_fine [[ord::get_db] findMaster sg13g2_buf_4]
proc clock_trunk_balance {} {
  set block [ord::get_db_block]
  set stage 0.12
  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set means [clock_trunk_means]
    set latest 0.0
    dict for {tap mean} $means {
      if {[lindex [dict get $::trunk_taps $tap] 0] eq "reg"} {
        set latest [expr {max($latest, $mean)}]
      }
    }
    # The aim is set once, by the latest tap before any padding, and rises
    # only where a tap has since come later than it.
    if {![info exists ::trunk_aim] || $latest > $::trunk_aim} {
      set ::trunk_aim $latest
    }
    set latest $::trunk_aim
    set round_added 0
    set delays {}
    set spread {}
    dict for {tap mean} $means {
      set aim [expr {[lindex [dict get $::trunk_taps $tap] 0] eq "sram" ? $latest - $::trunk_sram_lead : $latest}]
      lappend spread [expr {$mean - $aim}]
      set deficit [expr {$aim - $mean}]
      set coarse [expr {max(0, int(floor($deficit / $::trunk_coarse_step)))}]
      set fine [expr {max(0, int(($deficit - $coarse * $::trunk_coarse_step) / $stage + 0.2))}]
      set count [expr {$coarse + $fine}]
      set inst [$block findInst [regsub {_net$} $tap {}]]
      set input [$inst findITerm A]
      set name [regsub {^clock_trunk_(.*)_tap_net$} $tap {\1}]
      if {$count > 0} {
        $inst setDoNotTouch 0
      }
      for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        $net setDoNotTouch 0
        $input disconnect
        set serial [incr ::trunk_delays]
        set master [expr {$index < $coarse ? $::trunk_coarse : $::trunk_fine}]
        set out [trunk_buffer $net [trunk_point $inst] ${name}_delay$serial $master]
        $input connect $out
        lappend delays [$block findInst clock_trunk_${name}_delay$serial]
        incr round_added
      }
    }
    # Supplies first: a delay buffer inside R_SW joins the region.
    dsync_switched_buffers
    trunk_domain_check
    trunk_freeze
    set order [lsort -real -decreasing -stride 2 -index 1 $means]
    set late {}
    foreach {tap mean} [lrange $order 0 7] {
      set pin [get_pins -quiet "[regsub {_net$} $tap {}]/A"]
      lappend late [format "%s %.3f (tap input %.3f)" [regsub {^clock_trunk_(.*)_tap_net$} $tap {\1}] $mean [get_property $pin arrival_max_rise]]
    }
    utl::info FLW 725 "Clock trunk balance, round $round, latest taps: [join $late {, }]"
    utl::info FLW 723 [format "Clock trunk balance, round %d: latest register tap %.3f ns, taps from %.3f to %+.3f ns of their aim, %d buffers added" \
      $round $latest [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $round_added]
    incr added $round_added
    if {$round_added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  utl::info FLW 724 "Clock trunk balance: $added buffers in all."
}
