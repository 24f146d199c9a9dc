# -----------------------------------------------------------------------------
# scan_heads.tcl  No late flop at the head of a clk_core chain
# -----------------------------------------------------------------------------

# The first flop of a chain takes scan_in at its SCD pin, which the sign-off
# times in the functional modes too, so it is a port register and must be
# clocked within 0.5 ns of the mean. The chains are stitched by location
# before the tree exists, and on layout L67 chain 20 began at
# u_sigma.bank_quot[400], behind a sigma-delta lane gate, 1.09 ns after the
# mean. Once the tree is built, a head clocked more than 0.25 ns after the
# mean of the clk_core registers gives way to the nearest flop of its chain
# clocked within 0.25 ns of it; placement stays, three scan connections
# change, and scan_chains.txt is written again from the netlist. The last
# flop needs no move: test_mode closes the gate on every scan_out in the
# functional modes. The caller estimates the parasitics first.

set ::scan_heads_reach 64
set ::scan_heads_late  0.25

proc scan_heads_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : ""}
}

# The SCD pin that a net reaches, behind any buffers that repair put in
proc scan_heads_scd {net} {
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front] > 0} {incr depth} {
    set onward {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
          lappend onward [[$inst findITerm X] getNet]
        }
      }
    }
    set front $onward
  }
  return NULL
}

# The flops of chain k, from scan_in[k] to its last flop
proc scan_heads_trace {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set flops {}
  set scd [scan_heads_scd [$bterm getNet]]
  while {$scd ne "NULL" && [llength $flops] < 100000} {
    set flop [$scd getInst]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    set scd [expr {$net eq "NULL" ? "NULL" : [scan_heads_scd $net]}]
  }
  return $flops
}

proc scan_heads_repair {chain_file} {
  set lines {}
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    lappend lines $line
  }
  close $stream

  # mean clock arrival of the clk_core registers
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]

  set moved {}
  set kept  {}
  set out   {}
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
      utl::error FLW 972 "Scan heads: chain $index holds [llength $insts] flops from its scan_in, $length in $chain_file"
    }
    set first [scan_heads_arrival [lindex $insts 0]]
    if {$clock eq "clk_core" && [llength $insts] > 2 && $first ne "" && $first > $mean + $::scan_heads_late} {
      set found -1
      set last [expr {min([llength $insts] - 2, $::scan_heads_reach)}]
      for {set position 1} {$position <= $last} {incr position} {
        set arrival [scan_heads_arrival [lindex $insts $position]]
        if {$arrival ne "" && abs($arrival - $mean) <= $::scan_heads_late} {
          set found $position
          break
        }
      }
      if {$found < 0} {
        lappend kept [[lindex $insts 0] getName]
      } else {
        # the nets at three SCD pins rotate: the take gets the head's, the
        # head the one behind the take, the flop after the take the take's own
        set head     [lindex $insts 0]
        set take     [lindex $insts $found]
        set next     [lindex $insts [expr {$found + 1}]]
        set head_net [[$head findITerm SCD] getNet]
        set take_net [[$take findITerm SCD] getNet]
        set next_net [[$next findITerm SCD] getNet]
        foreach inst [list $take $head $next] {
          [$inst findITerm SCD] disconnect
        }
        [$take findITerm SCD] connect $head_net
        [$head findITerm SCD] connect $next_net
        [$next findITerm SCD] connect $take_net
        set insts [concat [list $take] [lreplace $insts $found $found]]
        lappend moved "chain $index: [$take getName]"
      }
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
  utl::info FLW 971 [format "Scan heads: %d chains begin at a flop within %.2f ns of the mean clock arrival %.3f ns now, such as %s; %d keep a late head %s" \
    [llength $moved] $::scan_heads_late $mean [lrange $moved 0 1] [llength $kept] [lrange $kept 0 2]]
}
