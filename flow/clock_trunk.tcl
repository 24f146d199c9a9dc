# -----------------------------------------------------------------------------
# clock_trunk.tcl  clk_core trunk from the notch corner to tiles
# -----------------------------------------------------------------------------

# clk_core enters at the notch's inner corner, beside the demapper. From there
# a trunk of strong buffers on Metal4 and Metal5 runs to every channel tile
# and to the shared area. It ends at taps: each channel's clock gate, placed
# at the centre of that channel's registers, drives one tap for the channel
# and a branch of its own to the channel's serializer registers; the
# always-on registers get a tap per area. Every tap is reached through the
# same number of cells, so the taps switch together, and the tree builder
# then works below the tap nets only.
#
# The flow does not source this script. Against the tree that the builder
# makes alone it gave a wider spread at the port registers and four times the
# hold buffers, and evened out it gave 3.8 ns of insertion (run record r07).

source [file join [file dirname [info script]] sw_buffers.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::trunk_block   $block
set ::trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_count   0
set ::trunk_nets    {}

# Trunk buffers stand at most this far apart; wire delay on double-width
# Metal5 is a few picoseconds over such a segment, so the cells set the pace.
set segment [expr {500 * $dbu}]

# An area tap with fewer registers joins the shared tap, since the tree
# builder may leave a net of ten registers or fewer without a tree.
set least_sinks 16

# Shared taps take at most about a channel's registers.
set shared_most 1200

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
proc trunk_buffer {net point name} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master clock_trunk_$name]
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
  for {set index 0} {$index < $padding} {incr index} {
    set net [trunk_buffer $net $start ${name}_pad$index]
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

proc trunk_corners {from to west_lane north_lane sw_x1} {
  lassign $from fx fy
  lassign $to tx ty
  if {$tx >= $sw_x1} {
    return [list $from [list $fx $north_lane] [list $tx $north_lane] $to]
  }
  if {$tx < $west_lane} {
    return [list $from [list $west_lane $fy] [list $west_lane $ty] $to]
  }
  return [list $from [list $tx $fy] $to]
}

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

# Gates and the always-on registers by area
set gates {}
set taps [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set name [$inst getName]
  regsub -all {\\} $name {} plain
  if {[dict exists $input_registers $plain]} {
    dict lappend taps ingress $iterm
    continue
  }
  set area shared
  dict for {chan box} $tiles {
    if {[trunk_inside [trunk_point $inst] $box]} {
      set area area$chan
      break
    }
  }
  dict lappend taps $area $iterm
}
dict for {area iterms} $taps {
  if {$area ne "shared" && [llength $iterms] < $least_sinks} {
    dict lappend taps shared {*}$iterms
    dict unset taps $area
  }
}

# The shared registers spread from the junction along both arms (register
# bank, snapshot, rate detectors), so they are halved along the longer side
# into taps about as large as a channel's.
proc trunk_split {iterms most} {
  if {[llength $iterms] <= $most} {
    return [list $iterms]
  }
  set xs [lsort -real [lmap iterm $iterms {lindex [trunk_point [$iterm getInst]] 0}]]
  set ys [lsort -real [lmap iterm $iterms {lindex [trunk_point [$iterm getInst]] 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $iterms {list [lindex [trunk_point [$iterm getInst]] $index] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  concat [trunk_split [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}] $most] \
         [trunk_split [lmap pair [lrange $keyed $half end] {lindex $pair 1}] $most]
}
set part 0
foreach group [trunk_split [dict get $taps shared] $shared_most] {
  dict set taps shared$part $group
  incr part
}
dict unset taps shared

# Channel sinks behind each gate: the serializer registers form a branch.
set gate_sinks [dict create]
foreach gate $gates {
  set chan [regexp -inline {\d+} [$gate getName]]
  set main {}
  set out {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    regsub -all {\\} $name {} plain
    if {[dict exists $output_registers $plain]} {
      lappend out $iterm
    } else {
      lappend main $iterm
    }
  }
  dict set gate_sinks $chan [list $gate $main $out]
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# A channel's gate stands at the centre of its registers. A switched
# channel's gate stays on the always-on side, on the strip north of R_SW
# through which its trunk arrives; its taps inside R_SW join the region.
set ends [dict create]
dict for {chan entry} $gate_sinks {
  lassign $entry gate main out
  set centre [trunk_centre $main]
  set gate_point $centre
  if {[[[lindex $main 0] getInst] getGroup] eq $sw_group} {
    set gate_point [list [lindex $centre 0] $north_lane]
  }
  trunk_place $gate $gate_point
  set trunk [trunk_corners $root $gate_point $west_lane $north_lane $sw_x1]
  set out_centre [trunk_centre $out]
  set branch [list $gate_point [list [lindex $gate_point 0] [lindex $out_centre 1]] $out_centre]
  dict set ends gate$chan [list $trunk [trunk_stages $trunk $segment] 1]
  dict set ends main$chan [list [list $gate_point $centre] [trunk_stages [list $gate_point $centre] $segment] 0]
  dict set ends out$chan [list $branch [trunk_stages $branch $segment] 0]
}
dict for {area iterms} $taps {
  set centre [trunk_centre $iterms]
  set trunk [trunk_corners $root $centre $west_lane $north_lane $sw_x1]
  dict set ends $area [list $trunk [trunk_stages $trunk $segment] 0]
}

# Depth of each tap in cells from the root: hub, chain, its end buffer, and
# behind a gate the gate and the branch. Shorter ways get padding.
set depth [dict create]
set deepest 0
dict for {chan entry} $gate_sinks {
  set to_gate [lindex [dict get $ends gate$chan] 1]
  foreach branch {main out} {
    set stages [expr {1 + $to_gate + 1 + [lindex [dict get $ends $branch$chan] 1] + 1}]
    dict set depth $branch$chan $stages
    set deepest [expr {max($deepest, $stages)}]
  }
}
dict for {area iterms} $taps {
  set stages [expr {1 + [lindex [dict get $ends $area] 1] + 1}]
  dict set depth $area $stages
  set deepest [expr {max($deepest, $stages)}]
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------

# The port drives one root buffer; hubs beside it keep every net within the
# library's fanout of 8.
set root_net [trunk_buffer $clock_net $root root]
set heads [expr {[llength $gates] + [dict size $taps]}]
set hubs {}
for {set hub 0} {$hub < ($heads + 7) / 8} {incr hub} {
  lappend hubs [trunk_buffer $root_net $root hub$hub]
}
set head 0
proc trunk_hub {hubs head} {
  lindex $hubs [expr {$head % [llength $hubs]}]
}

set tap_nets {}
set ::trunk_taps [dict create]
dict for {chan entry} $gate_sinks {
  lassign $entry gate main out
  lassign [dict get $ends gate$chan] corners
  set padding [expr {$deepest - max([dict get $depth main$chan], [dict get $depth out$chan])}]
  set gate_net [trunk_chain [trunk_hub $hubs $head] $corners $padding $segment gate$chan]
  incr head
  set gate_in [$gate findITerm CLK]
  $gate_in disconnect
  $gate_in connect $gate_net
  set gated [[$gate findITerm GCLK] getNet]
  lappend ::trunk_nets $gated

  foreach branch {main out} iterms [list $main $out] {
    lassign [dict get $ends $branch$chan] corners
    set padding [expr {$deepest - [dict get $depth $branch$chan] \
      - ($deepest - max([dict get $depth main$chan], [dict get $depth out$chan]))}]
    set net [trunk_chain $gated $corners $padding $segment $branch$chan]
    set tap [trunk_buffer $net [lindex $corners end] ${branch}${chan}_tap]
    trunk_move $iterms $tap
    dict set ::trunk_taps [$tap getName] [lmap iterm $iterms {[$iterm getInst] getName}]
    lappend tap_nets [$tap getName]
  }
}
dict for {area iterms} $taps {
  lassign [dict get $ends $area] corners
  set padding [expr {$deepest - [dict get $depth $area]}]
  set net [trunk_chain [trunk_hub $hubs $head] $corners $padding $segment $area]
  incr head
  set tap [trunk_buffer $net [lindex $corners end] ${area}_tap]
  trunk_move $iterms $tap
  dict set ::trunk_taps [$tap getName] [lmap iterm $iterms {[$iterm getInst] getName}]
  lappend tap_nets [$tap getName]
}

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

# Taps inside R_SW join it, and the trunk is legalized before the tree is
# built around it.
detailed_placement

# Repair leaves the trunk as built, once the supplies are joined.
foreach net $::trunk_nets {
  if {[$net getName] ni $tap_nets} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] && ![string match *_tap [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Tree builder below the taps
# -----------------------------------------------------------------------------

# Each tap's tree is balanced in itself; the taps are then evened out after
# the tree is built (clock_trunk_balance).
set max_skew 0.15
set cts_args [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $max_skew \
  -clk_nets [concat $tap_nets [[[$block findBTerm clk_ring] getNet] getName]]]
set ::env(CTS_ARGS) $cts_args

set summary {}
foreach net $tap_nets {
  lappend summary "[regsub {^clock_trunk_(.*)_tap_net$} $net {\1}] [expr {[llength [[$block findNet $net] getITerms]] - 1}]"
}
utl::info FLW 721 "Clock trunk: $::trunk_count buffers, [llength $gates] gates placed, $ruled nets with double width and spacing, every tap $deepest cells from the port."
utl::info FLW 722 "Clock trunk taps and their sinks: [join $summary {, }]"

# -----------------------------------------------------------------------------
# Taps evened out, after the tree is built
# -----------------------------------------------------------------------------

# The trees below small taps (serializer registers, ingress) are shallower
# than those below a channel's or a shared tap. Buffers beside an early tap
# delay it to the mean arrival of the latest tap, in two rounds.
proc clock_trunk_balance {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {tap sinks} $::trunk_taps {
      set total 0.0
      set count 0
      foreach name $sinks {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin eq ""} {
          continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
      if {$count > 0} {
        dict set means $tap [expr {$total / $count}]
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]

    # One buffer on Metal4 beside the tap takes about this long at the slow corner.
    set stage 0.09
    set round_added 0
    set delays {}
    dict for {tap mean} $means {
      set count [expr {int(($latest - $mean) / $stage + 0.5)}]
      set inst [$block findInst [regsub {_net$} $tap {}]]
      set input [$inst findITerm A]
      set name [regsub {^clock_trunk_(.*)_net$} $tap {\1}]
      for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        $net setDoNotTouch 0
        $input disconnect
        set out [trunk_buffer $net [trunk_point $inst] ${name}_delay${round}_$index]
        $input connect $out
        $net setDoNotTouch 1
        lappend delays [$block findInst clock_trunk_${name}_delay${round}_$index]
        incr round_added
      }
    }

    # Supplies first: a delay buffer inside R_SW joins the region.
    dsync_switched_buffers
    foreach inst $delays {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    utl::info FLW 724 "Clock trunk balance, round $round: [join [lmap {tap mean} $means {format {%s %.2f} [regsub {^clock_trunk_(.*)_tap_net$} $tap {\1}] $mean}] {, }]"
    utl::info FLW 723 [format "Clock trunk balance, round %d: taps' mean arrival %.3f to %.3f ns, %d buffers added" \
      $round [tcl::mathfunc::min {*}[dict values $means]] $latest $round_added]
    incr added $round_added
  }
  estimate_parasitics -placement
}
