# -----------------------------------------------------------------------------
# sram_clock.tcl  SRAM clock pins taken from higher up the tree
# -----------------------------------------------------------------------------

# The SRAMs' data and address pins need about 1 ns of hold at the slow corner,
# while their read path to the capture registers has over 1 ns to spare. The
# tree builder, held to a skew bound, clocks them with the registers that feed
# them, so that every data and address pin took a hold cell (run record r12).
# Each SRAM clock pin is moved to a buffer of its own, beside the pin, driven
# from the first net up its clock path that arrives at least sram_lead ahead
# of the pin and has room for one more load within the fanout limit of 8, or
# short of that the net below the pin's clock gate that comes closest.
# The caller estimates the parasitics first and again afterwards.
if {![llength [info procs dsync_switched_buffers]]} {
  source [file join [file dirname [info script]] sw_buffers.tcl]
}

proc sram_clock_lead {lead} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set moved  {}
  set missed {}
  set serial 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        lappend missed "[$inst getName] (no arrival)"
        continue
      }
      # Up the clock path: each driver's input pin gives the arrival on the
      # net above it.
      set net [$iterm getNet]
      set chosen {}
      for {set level 0} {$level < 8} {incr level} {
        set driver {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
          if {$level == 0} {
            set chosen none
          }
          break
        }
        set input [$driver findITerm A]
        set upper [$input getNet]
        set upper_arrival [get_property [get_pins -quiet "[$driver getName]/A"] arrival_max_rise]
        set loads 0
        foreach other [$upper getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        # An inverter's input carries the opposite edge: only a net of the
        # pin's own sense serves.
        set inverted [expr {[regexp -all {sg13g2_inv_} [[$driver getMaster] getName]]}]
        if {![info exists sense]} {
          set sense 0
        }
        set sense [expr {$sense ^ $inverted}]
        if {!$sense && $loads < 8 && [string is double -strict $upper_arrival]} {
          set gain [expr {$arrival - $upper_arrival - 0.12}]
          if {$gain >= $lead} {
            set chosen $upper
            break
          }
          # Short of the lead, the net that comes closest serves, if it gains
          # at least 0.2 ns.
          if {$gain >= 0.2 && ($chosen eq {} || $gain > $best_gain)} {
            set chosen $upper
            set best_gain $gain
          }
        }
        set net $upper
      }
      unset -nocomplain sense best_gain
      if {$chosen eq "none"} {
        # not on the clock tree (a tied or unused clock pin)
        continue
      }
      if {$chosen eq {}} {
        lappend missed "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      incr serial
      set buffer [odb::dbInst_create $block $master clock_sram_lead_$serial]
      set out [odb::dbNet_create $block clock_sram_lead_${serial}_net]
      $out setSigType CLOCK
      $buffer setSourceType TIMING
      $iterm disconnect
      [$buffer findITerm A] connect $chosen
      [$buffer findITerm X] connect $out
      $iterm connect $out
      # beside the pin, below the block's lower edge; legalizing follows
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [expr {[$box yMin] - 4 * [$block getDbUnitsPerMicron]}]
      $buffer setPlacementStatus PLACED
      lappend moved "[$inst getName] ([format %.3f [expr {$arrival - $upper_arrival}]] ns up)"
    }
  }
  dsync_switched_buffers
  utl::info FLW 951 "SRAM clocks: [llength $moved] clock pins moved up their clock path, such as [lrange $moved 0 2]; [llength $missed] not moved [lrange $missed 0 3]"
}
