# -----------------------------------------------------------------------------
# clock_slew.tcl  Stronger drivers for clock nets with slow edges
# -----------------------------------------------------------------------------

# Sign-off holds clock-pin slew at the typical corner to 150 ps. On layout L23
# it read 149.1 ps at a few leaf nets of the sigma-delta registers, where the
# tree builder had sized the leaf buffer for its load alone; the same pins
# read 245 ps at the slow corner, 1.65 times the typical figure. Every buffer
# or inverter of a clock network whose loads see more than 170 ps at the slow
# corner is set one strength higher, up to 16x, in up to three rounds. With
# the gated branches of release 1.3 a leaf at 210 ps slow read 161 ps at the
# typical corner in sign-off, so the slow limit leaves more room than the
# corners' ratio of 1.65 would need. The caller estimates or extracts the parasitics first, and
# names the command that estimates them again after a round, if any.
set ::clock_slew_limit 0.170

proc clock_slew_drivers {} {
  set block [ord::get_db_block]
  set front {}
  foreach port {clk_core clk_ring} {
    lappend front [[$block findBTerm $port] getNet]
  }
  set visited [dict create]
  set drivers {}
  while {[llength $front] > 0} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend drivers [list $inst $net]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      }
    }
  }
  return $drivers
}

proc clock_slew_repair {{estimate {}}} {
  set db      [ord::get_db]
  set upsized {}
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach driver [clock_slew_drivers] {
      lassign $driver inst net
      if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind strength] || $strength >= 16} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -of_objects [sta::db_net_to_sta $net]] {
        if {[get_property $pin direction] eq "input"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $::clock_slew_limit} {
        continue
      }
      set stronger [expr {$strength * 2}]
      $inst swapMaster [$db findMaster sg13g2_${kind}_$stronger]
      lappend upsized [format "%s (%s_%d, %.0f ps)" [$inst getName] $kind $strength [expr {$worst * 1e3}]]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    {*}$estimate
  }
  utl::info FLW 941 "Clock slew: [llength $upsized] drivers set one strength higher, such as [lrange $upsized 0 3]"
}
