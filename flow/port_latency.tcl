# -----------------------------------------------------------------------------
# port_latency.tcl  Stronger clock drivers for late port registers
# -----------------------------------------------------------------------------

# Each port register must be clocked within 0.5 ns of the mean of all port
# registers. In layout L19 the tree hung the ingress registers behind a
# heavily loaded buffer, 0.65 ns after the mean by sign-off's extraction,
# while most port registers are the serializer registers of the gated channel
# clocks. For a port register clocked more than 0.25 ns after the mean, the
# last three buffers or inverters of its clock path are each set one strength
# higher, up to 16x; the tree's shape and fanout stay. Three rounds are made.
# After routing the same repair runs on the extracted wires, since routing
# detours near the notch clocked the ingress registers up to 0.15 ns later
# than the tree stage estimated (layout L31). The caller names the command
# that estimates the parasitics again after a round, if any.
set ::path_levels 3

proc port_latency_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_latency_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc port_latency_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc port_latency_repair {late_margin {estimate {}}} {
  set path_levels $::path_levels

  set registers [concat \
    [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells]]

  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [dict create]
    foreach register $registers {
      set pin [get_pins -quiet "[get_full_name $register]/CLK"]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set arrivals [sta::sta_to_db_inst $register] $arrival
      }
    }
    set total 0.0
    foreach arrival [dict values $arrivals] {
      set total [expr {$total + $arrival}]
    }
    set mean   [expr {$total / [dict size $arrivals]}]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set first  [tcl::mathfunc::min {*}[dict values $arrivals]]

    set moved {}
    if {$round == 4} {
      utl::info FLW 712 [format "Port latency: %d port registers, clock arrival mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
        [dict size $arrivals] $mean $first $latest]
      break
    }
    foreach {register arrival} $arrivals {
      if {$arrival <= $mean + $late_margin} {
        continue
      }
      set node_in [$register findITerm CLK]
      for {set level 0} {$level < $path_levels} {incr level} {
        set driver_out [port_latency_driver [$node_in getNet]]
        if {$driver_out eq "NULL"} {
          break
        }
        set driver [$driver_out getInst]
        if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$driver getMaster] getName] -> kind strength]} {
          break
        }
        if {[lsearch -exact $moved [$driver getName]] < 0 && $strength < 16} {
          $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_[expr {2 * $strength}]]
          lappend moved [$driver getName]
        }
        set node_in [port_latency_input $driver]
      }
    }
    {*}$estimate
    utl::info FLW 711 [format "Port latency, round %d: %d port registers, clock arrival mean %.3f ns, latest %.3f ns, %d clock drivers set one strength higher" \
      $round [dict size $arrivals] $mean $latest [llength $moved]]
  }
}
