# -----------------------------------------------------------------------------
# gated_branches.tcl  Clock branches behind the clock gates
# -----------------------------------------------------------------------------

# Left to the tree builder, the branches behind the 446 group gates of layout
# L42 were 3 to 9 levels of small inverters deep, their first cells up to
# 200 um from the gate, and 0.47 ns long on average (0.95 ns behind gates of
# over 64 registers). The builder then padded the ungated registers and the
# gates' clock pins to the latest of them, and the mean insertion rose from
# 2.12 to 3.13 ns (run record r16). Every gate now gets a branch of the same
# depth, built here before the tree: the gate stands among its registers, a
# driver beside it, one leaf buffer for each cluster of at most eight
# registers. The channel gates, whose loads are the channel's group gates and
# registers over a whole tile, and the gates of large or wide groups are
# copied once for each cluster of 32 loads, so that the clock is carried to
# the registers ungated and gated beside them. The builder then builds the
# trees of the clock ports only, and counts the time behind each gate.
set ::branch_fanout 8
set ::leaf_span     200
set ::copy_span     400
set ::branch_serial 0

proc branch_center {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]
}

# Groups of at most size items and at most span um across (width and
# height added), halving along the longer side
proc branch_split {items size span} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set across [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && $across <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {int(ceil([llength $items] / double($size)))}]
  set cut [expr {int(ceil($parts / 2.0)) * $size}]
  if {$cut >= [llength $items]} {
    set cut [expr {[llength $items] / 2}]
  }
  concat [branch_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
         [branch_split [lrange $sorted $cut end] $size $span]
}

# One buffer driving the given sink pins from net, at point
proc branch_buffer {net sinks point master_name kind} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  incr ::branch_serial
  set name clock_branch_${kind}_$::branch_serial
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $out
  }
  lassign $point x y
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A] $buffer]
}

proc branch_is_gate {inst} {
  regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]
}

# Sink pins of a net as {x y iterm}
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # an SRAM by its clock pin, on its lower edge, not by its middle
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
    }
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $sinks
}

# Driver beside the gate, leaves at the cluster centres, and a middle level
# where there are more leaves than one driver takes
proc branch_tree {net registers gates point} {
  set leaves {}
  foreach cluster [branch_split $registers $::branch_fanout $::leaf_span] {
    lappend leaves [branch_buffer $net $cluster [branch_center $cluster] sg13g2_buf_4 leaf]
  }
  set count [llength $leaves]
  # Registers behind a channel gate copy get one level more, to meet the
  # registers behind the group gates that the copy also clocks.
  if {[llength $leaves] > $::branch_fanout || ([llength $gates] > 0 && [llength $leaves] > 0)} {
    set middles {}
    foreach cluster [branch_split $leaves $::branch_fanout $::copy_span] {
      lappend middles [branch_buffer $net $cluster [branch_center $cluster] sg13g2_buf_8 middle]
    }
    incr count [llength $middles]
    set leaves $middles
  }
  branch_buffer $net [concat $leaves $gates] $point sg13g2_buf_8 drive
  return [incr count]
}

# Copy of a gate on the same enable, test enable and clock, at point
proc branch_gate_copy {gate point} {
  set block [ord::get_db_block]
  incr ::branch_serial
  set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$::branch_serial]
  foreach pin {GATE SCE CLK} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set out [odb::dbNet_create $block clock_gate_copy_${::branch_serial}_net]
  $out setSigType CLOCK
  [$copy findITerm GCLK] connect $out
  $copy setSourceType TIMING
  lassign $point x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return $copy
}

proc gated_branches_build {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[branch_is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
      lappend gates $inst
    }
  }

  # Channel gates, whose loads include the group gates of their channel: one
  # copy for each cluster of 32 loads, beside it, so that the channel's clock
  # is carried to its tile ungated and gated there.
  set copies 0
  set channel_gates 0
  set group_gates {}
  set buffers 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [branch_sinks $net]
    set nested 0
    foreach sink $sinks {
      if {[branch_is_gate [[lindex $sink 2] getInst]]} {
        set nested 1
      }
    }
    if {!$nested} {
      lappend group_gates $gate
      continue
    }
    incr channel_gates

    # SRAM clock pins get copies of their own, which the SRAM clock hook
    # takes up the tree once it is built.
    set blocks {}
    set others {}
    foreach sink $sinks {
      if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
        lappend blocks $sink
      } else {
        lappend others $sink
      }
    }
    # One copy beside each SRAM's clock pin drives it alone: a copy for
    # four SRAMs with a driver was legalized apart from its driver, and the
    # pins came 0.19 ns after their data registers at the fast corner
    # (layout L50).
    foreach sink $blocks {
      set copy [branch_gate_copy $gate [lrange $sink 0 1]]
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect [[$copy findITerm GCLK] getNet]
      incr copies
    }

    set first 1
    foreach cluster [branch_split $others 32 $::copy_span] {
      set point [branch_center $cluster]
      if {$first} {
        lassign $point x y
        $gate setLocation $x $y
        set copy_net $net
        set first 0
      } else {
        set copy [branch_gate_copy $gate $point]
        set copy_net [[$copy findITerm GCLK] getNet]
        foreach sink $cluster {
          [lindex $sink 2] disconnect
          [lindex $sink 2] connect $copy_net
        }
        incr copies
      }
      set registers {}
      set nested_gates {}
      foreach sink $cluster {
        if {[branch_is_gate [[lindex $sink 2] getInst]]} {
          lappend nested_gates $sink
        } else {
          lappend registers $sink
        }
      }
      incr buffers [branch_tree $copy_net $registers $nested_gates $point]
    }
  }

  # Group gates. The placer leaves a gate where its enable and clock pull
  # it, up to 1.6 mm from its registers, so each gate joins its registers.
  foreach gate $group_gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [branch_sinks $net]
    if {[llength $sinks] == 0} {
      continue
    }
    set point [branch_center $sinks]
    lassign $point x y
    $gate setLocation $x $y
    incr buffers [branch_tree $net $sinks {} $point]
  }
  utl::info FLW 961 "Gated branches: $channel_gates channel gates with $copies copies, [llength $group_gates] group gates, $buffers branch buffers"
}

# The builder builds the trees of the clock ports to the gates' clock pins and
# the ungated registers; the branches behind the gates stay as built here.
set block [ord::get_db_block]
gated_branches_build
set tree_nets {}
foreach port {clk_core clk_ring} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
dsync_switched_buffers
detailed_placement

# The builder balances to the latest branch as it finds it, so the branches
# are sized for their wires first: before this, a driver at 0.78 ns of slew
# made one branch the latest and the builder padded the rest to it.
source [file join [file dirname [info script]] clock_slew.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_slew_repair {estimate_parasitics -placement}

set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
