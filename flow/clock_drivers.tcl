# -----------------------------------------------------------------------------
# clock_drivers.tcl  Strong drivers for long clock wires
# -----------------------------------------------------------------------------

# The tree builder sizes a buffer for its load alone. In channel 0's gated
# clock a buf_1 and a buf_2 drove about 1 mm of wire from the demapper to the
# output registers at the south edge, at 0.9 ns slew, and clocked one port
# register 0.8 ns after the mean of all port registers. Every buffer or
# inverter of a clock network whose net spans more than 150 um is given at
# the 8x strength of its kind if it had less than 4x.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set long_span  [expr {round(150.0 * $dbu)}]
set weakest    4
set strong     8

proc clock_net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}
}

# Clock networks, from the clock ports through buffers, inverters and gates
set front {}
foreach port {clk_core clk_ring} {
  lappend front [[$block findBTerm $port] getNet]
}
set visited [dict create]
set clock_nets 0
set upsized {}
while {[llength $front] > 0} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  incr clock_nets

  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|slgcp)_([0-9]+)$} $master -> kind strength]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$kind ne "slgcp" && $strength < $weakest && [clock_net_span $net] > $long_span} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$strong]
        lappend upsized "[$inst getName] ($master)"
      }
    } elseif {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      }
    }
  }
}
utl::info FLW 701 "Clock drivers: [llength $upsized] of the drivers on $clock_nets clock nets set to strength $strong, such as [lrange $upsized 0 3]"
