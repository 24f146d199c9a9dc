# -----------------------------------------------------------------------------
# reset_tree.tcl  Reset distribution rebuilt as a clustered tree
# -----------------------------------------------------------------------------

# Repair had buffered each reset net along its Steiner tree, so the farthest
# registers sat 80 buffers and 8 ns behind the synchronizer and missed recovery
# by 3 ns. The buffers of every reset net are taken out and the registers are
# split into groups of at most eight by halving along the longer side, with
# one buffer at each group's centre.
set ::reset_block [ord::get_db_block]
set ::reset_fanout 8

proc reset_tree_center {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 0]}]
    set sy [expr {$sy + [lindex $sink 1]}]
  }
  list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]
}

proc reset_tree_split {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
         [reset_tree_split [lrange $sorted $half end] [expr {$parts / 2}]]
}

proc reset_tree_buffer {net sinks name} {
  set block  $::reset_block
  set size   [expr {[llength $sinks] > 512 ? 16 : ([llength $sinks] > 64 ? 8 : 4)}]
  set master [[$block getDataBase] findMaster sg13g2_buf_$size]
  set inst   [odb::dbInst_create $block $master $name]
  set out    [odb::dbNet_create $block ${name}_net]
  $inst setSourceType TIMING
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  lassign [reset_tree_center $sinks] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $out
}

proc reset_tree_build {net sinks name} {
  if {[llength $sinks] <= $::reset_fanout} {
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }
  set part 0
  foreach group [reset_tree_split $sinks $::reset_fanout] {
    if {[llength $group] == 0} {
      continue
    }
    reset_tree_build [reset_tree_buffer $net $group ${name}_$part] $group ${name}_$part
    incr part
  }
}

# Reset nets are those that mostly feed RESET_B pins. Each is followed back
# through its buffers to the net of the first other cell (a synchronizer, a
# channel's reset register or a test multiplexer), and every buffer behind
# that root goes.
proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc reset_tree_is_buffer {inst} {
  expr {$inst ne "NULL" && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}
set reset_roots {}
foreach net [$::reset_block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets == 0} {
    continue
  }
  set root $net
  set driver [reset_tree_driver $root]
  while {[reset_tree_is_buffer $driver]} {
    set root [[$driver findITerm A] getNet]
    set driver [reset_tree_driver $root]
  }
  dict set reset_roots [$root getName] $root
}
set reset_buffers {}
set reset_front [dict values $reset_roots]
while {[llength $reset_front] > 0} {
  set net [lindex $reset_front 0]
  set reset_front [lrange $reset_front 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reset_tree_is_buffer [$iterm getInst]]} {
      lappend reset_buffers [$iterm getInst]
      lappend reset_front [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
remove_buffers $reset_buffers

# Trees: switched and always-on registers get subtrees of their own, so that
# no always-on register hangs behind a buffer in R_SW. The other loads of a
# reset net (the clock gates' enables, which the reset opens) get subtrees of
# their own as well: their setup is timed against the gates' early clock, and
# repair that shared one tree with the RESET_B pins strung the recovery paths
# behind 30 buffers.
set reset_sw_group [lindex [[$::reset_block findRegion R_SW] getGroups] 0]
set reset_nets 0
set reset_sinks 0
set reset_logic 0
foreach net [dict values $reset_roots] {
  if {[llength [$net getITerms]] <= $::reset_fanout + 1} {
    continue
  }
  set parts [dict create]
  set resets 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set kind logic
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
      set kind reset
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set sink [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    set domain [expr {[$inst getGroup] eq $reset_sw_group ? "sw" : "aon"}]
    dict lappend parts ${kind}_$domain $sink
  }
  if {$loads <= $::reset_fanout || $resets < 0.5 * $loads} {
    continue
  }
  set name "reset_tree_[incr reset_nets]"
  if {[dict size $parts] == 1} {
    reset_tree_build $net [lindex [dict values $parts] 0] $name
  } else {
    dict for {part sinks} $parts {
      reset_tree_build [reset_tree_buffer $net $sinks ${name}_$part] $sinks ${name}_$part
      if {[string match logic_* $part]} {
        incr reset_logic [llength $sinks]
      }
    }
  }
  incr reset_sinks $loads
}
utl::info FLW 901 "Reset trees: [llength $reset_buffers] buffers taken out, $reset_nets nets rebuilt over $reset_sinks pins, $reset_logic of them logic."
