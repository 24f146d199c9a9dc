# -----------------------------------------------------------------------------
# gate_loads.tcl  Cells behind the clock gates sized for the gates' drive
# -----------------------------------------------------------------------------

# The kit has one size of clock gate. The tree builder and the slew repair
# size the first buffer or inverter behind a gate for its own load, up to
# 16x, and the gate then drives that cell's input slowly. On layout L60 the
# latest registers of clk_core were sigma-delta lane entries clocked 0.76 ns
# after their gate's clock pin, behind an inv_16 and three more levels with
# inv_1 among them, and the registers of the tree lay 2.2 ns apart (run
# record r17). Every buffer and inverter of a gate's branch, from the gate
# down, is timed at each size from 1x to 16x, and the size kept is the one
# that clocks the gate's registers earliest with no clock pin of them above
# the slew limit of clock_slew.tcl.
# The caller estimates or extracts the parasitics first.

# Branches of more registers than this keep the builder's levels below the
# first, which balance them within themselves
set ::gate_loads_deep 128

proc gate_loads_sinks {gclk} {
  set pins {}
  foreach cell [get_fanout -from $gclk -endpoints_only -only_cells] {
    set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

proc gate_loads_measure {pins} {
  set latest 0.0
  set slew   0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      return {}
    }
    set latest [expr {max($latest, $arrival)}]
    set slew   [expr {max($slew, [get_property $pin slew_max])}]
  }
  list $latest $slew
}

proc gate_loads_repair {} {
  set db      [ord::get_db]
  set block   [ord::get_db_block]
  set changed 0
  set gates   0
  set gain    0.0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    if {[[$gate findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    set sinks [gate_loads_sinks [get_pins "[$gate getName]/GCLK"]]
    set start [gate_loads_measure $sinks]
    if {$start eq ""} {
      continue
    }
    incr gates
    # the buffers and inverters of the gate's branch, from the gate down
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front] > 0} {
      set net   [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal]
            || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$cell getMaster] getName] -> kind strength]} {
          continue
        }
        set best        $strength
        set best_latest [lindex [gate_loads_measure $sinks] 0]
        foreach size {1 2 4 8 16} {
          if {$size == $strength} {
            continue
          }
          $cell swapMaster [$db findMaster sg13g2_${kind}_$size]
          lassign [gate_loads_measure $sinks] latest slew
          if {$slew <= $::clock_slew_limit && $latest < $best_latest - 0.005} {
            set best        $size
            set best_latest $latest
          }
        }
        $cell swapMaster [$db findMaster sg13g2_${kind}_$best]
        if {$best != $strength} {
          incr changed
        }
        set out [$cell findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        if {[llength $sinks] <= $::gate_loads_deep && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
    set gain [expr {$gain + [lindex $start 0] - [lindex [gate_loads_measure $sinks] 0]}]
  }
  utl::info FLW 961 [format "Gate loads: %d cells behind %d clock gates resized, their registers clocked %.3f ns earlier in all" \
    $changed $gates $gain]
}
