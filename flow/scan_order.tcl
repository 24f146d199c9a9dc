# -----------------------------------------------------------------------------
# scan_order.tcl  Chains in the order of the clock tree
# -----------------------------------------------------------------------------

# The chains are stitched by location before the tree exists. In shift mode a
# Q to SCD link is a hold path between two registers, and its skew is spent
# where their clock paths part. On layout L80, 9 of the 11,488 links whose
# registers share their leaf buffer or its driver had hold cells, and 6,082
# hold cells stood on 3,566 links, all but 14 of which part three or more
# levels above the leaf (run record r19). Once the tree is built, the flops
# between the first and last of each chain are taken in the order of the tree:
# from the root down, the branches of a node (and the registers it drives) are
# taken nearest first from the last register taken, starting at the chain's
# first register. Placement stays; the SCD pins join their new predecessor's Q
# net, buffers that fed only old links go, and scan_chains.txt is written
# again. The first register (see scan_heads.tcl) and the last (never a
# synchronizer's first stage) keep their places.

# The clock path of a register, from its leaf driver to the root: the driver
# of each clock net, through buffers and inverters (A) and clock gates (CLK)
proc scan_order_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend path [$driver getName]
    set iterm NULL
    foreach pin {A CLK} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
  }
  return [lreverse $path]
}

proc scan_order_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers below a node of the tree, ordered from point; each item is
# {name x y path}. Returns the ordered names and the last point.
proc scan_order_node {items level point} {
  # the node's own registers, and its branches keyed by their next driver
  set groups [dict create]
  set order  {}
  foreach item $items {
    set path [lindex $item 3]
    if {$level >= [llength $path]} {
      set key "=[lindex $item 0]"
    } else {
      set key [lindex $path $level]
    }
    if {![dict exists $groups $key]} {
      lappend order $key
    }
    dict lappend groups $key $item
  }
  set names {}
  while {[llength $order] > 0} {
    # the group with the register nearest the last point
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $order]} {incr index} {
      foreach item [dict get $groups [lindex $order $index]] {
        set distance [expr {abs([lindex $item 1] - [lindex $point 0]) + abs([lindex $item 2] - [lindex $point 1])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    set key [lindex $order $best]
    set order [lreplace $order $best $best]
    set members [dict get $groups $key]
    if {[string index $key 0] eq "=" || [llength $members] == 1} {
      foreach item $members {
        lappend names [lindex $item 0]
        set point [lrange $item 1 2]
      }
    } else {
      lassign [scan_order_node $members [expr {$level + 1}] $point] below point
      set names [concat $names $below]
    }
  }
  list $names $point
}

# A net that feeds nothing loses its buffer driver, and so on upwards
proc scan_order_prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc scan_order_repair {chain_file} {
  set block [ord::get_db_block]
  set lines {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    lappend lines $line
  }
  close $stream

  set out {}
  set chains 0
  set changed 0
  set removed 0
  foreach line $lines {
    if {[lindex $line 0] ne "chain"} {
      if {[string index $line 0] ne " "} {
        lappend out $line
      }
      continue
    }
    lassign $line - index clock domain length
    set insts [scan_heads_trace $index]
    if {[llength $insts] != $length} {
      utl::error FLW 973 "Scan order: chain $index holds [llength $insts] flops from its scan_in, $length in $chain_file"
    }
    if {$length > 3} {
      set head [lindex $insts 0]
      set tail [lindex $insts end]
      set items {}
      set by_name [dict create]
      foreach inst [lrange $insts 1 end-1] {
        lappend items [list [$inst getName] {*}[scan_order_point $inst] [scan_order_path $inst]]
        dict set by_name [$inst getName] $inst
      }
      lassign [scan_order_node $items 0 [scan_order_point $head]] names
      if {[llength $names] != $length - 2} {
        utl::error FLW 974 "Scan order: chain $index ordered [llength $names] of [expr {$length - 2}] flops"
      }
      set middle [lmap name $names {dict get $by_name $name}]
      set ordered [concat [list $head] $middle [list $tail]]
      # new links from the second flop on
      set old_nets {}
      for {set position 1} {$position < $length} {incr position} {
        set inst [lindex $ordered $position]
        set from [[[lindex $ordered [expr {$position - 1}]] findITerm Q] getNet]
        set scd  [$inst findITerm SCD]
        if {[$scd getNet] eq $from} {
          continue
        }
        lappend old_nets [[$scd getNet] getName]
        $scd disconnect
        $scd connect $from
        incr changed
      }
      foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          incr removed [scan_order_prune $net]
        }
      }
      set insts $ordered
      incr chains
    }
    lappend out $line
    foreach inst $insts {
      lappend out "  [string map {\\ {}} [$inst getName]]"
    }
  }

  set stream [open $chain_file w]
  foreach line $out {
    puts $stream $line
  }
  close $stream
  utl::info FLW 975 "Scan order: $chains chains in the order of the clock tree, $changed SCD pins joined a new Q net, $removed buffers on old links removed."
}
