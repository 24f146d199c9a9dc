# -----------------------------------------------------------------------------
# gate_place.tcl  Clock gates beside the registers they clock
# -----------------------------------------------------------------------------

# The placer pulls each clock gate towards its enable logic, since the clock
# nets carry no weight, and the kit's one gate, slgcp_1, then drives a long
# wire to its registers. On layout L73 the sigma-delta lane entry gates stood
# 80 to 150 um from the centre of their 19 registers, took 0.5 to 0.7 ns
# from CLK to GCLK, and clocked their registers up to 1.32 ns after the mean
# of clk_core, which the tree builder then padded the other branches towards.
# Before the tree, every gate of at most gate_place_loads registers moves to
# the register nearest the centre of its registers.

set ::gate_place_loads 64
set ::gate_place_reach 20.0

proc gate_place_repair {} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set moved 0
  set total 0.0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] || [$gate isFixed]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sx 0
    set sy 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [$iterm getInst]
    }
    if {[llength $loads] == 0 || [llength $loads] > $::gate_place_loads} {
      continue
    }
    set x [expr {$sx / [llength $loads]}]
    set y [expr {$sy / [llength $loads]}]

    # The gate goes beside the register nearest that centre, in its own
    # group, so that the legalizer finds a site close by: a centre inside an
    # SRAM or the switched region sent a gate 470 um away on layout L78.
    set best NULL
    set best_distance 1e12
    foreach load $loads {
      if {[$load getGroup] ne [$gate getGroup]} {
        continue
      }
      set box [$load getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $load
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      continue
    }
    set box [$gate getBBox]
    set target [$best getBBox]
    set distance [expr {(abs([$target xMin] - [$box xMin]) + abs([$target yMin] - [$box yMin])) / double($unit)}]
    if {$distance < $::gate_place_reach} {
      continue
    }
    $gate setLocation [$target xMin] [$target yMin]
    incr moved
    set total [expr {$total + $distance}]
  }
  utl::info FLW 751 [format "Gate place: %d clock gates moved beside the centre of their registers, %.0f um on average" \
    $moved [expr {$moved > 0 ? $total / $moved : 0}]]
  return $moved
}
