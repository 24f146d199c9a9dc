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

proc port_latency_repair {late_margin {estimate {}} {lift 0}} {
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
      if {$lift > 0} {
        port_latency_lift $mean $lift
      }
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

# In the routed ECO, registers still late after the drivers were
# strengthened are taken up their clock path: the ungated ingress registers
# of layout L56 were clocked up to 0.56 ns after the mean of all registers
# behind the tree's padding, over the limit of 0.5 ns. Only registers later
# than the caller's margin move, to 0.1 ns inside it: taking 111 of them to
# the mean cost the input paths 0.12 ns of setup (layout L57). Each late register
# moves to a new buffer on the lowest net up its path (buffers and inverters
# only, same edge) from which a buffer brings it to the mean, with room for
# one more load within the fanout limit of 8. Registers that take the same
# net share buffers, eight at most.
proc port_latency_by_place {a b} {
  set box_a [[$a getInst] getBBox]
  set box_b [[$b getInst] getBBox]
  set key_a [expr {[$box_a xMin] / 50000 * 1000000000 + [$box_a yMin]}]
  set key_b [expr {[$box_b xMin] / 50000 * 1000000000 + [$box_b yMin]}]
  expr {$key_a < $key_b ? -1 : ($key_a > $key_b ? 1 : 0)}
}

# Nets that lifted registers left, whose wires the routed ECO routes again
set ::port_latency_left_nets {}

# A register is never taken so far up that it lands more than the margin
# before the mean: on layout L70 u_ingress.beat_data[69] went from 0.4 ns after
# the mean to 0.77 ns before it, a net with room lying only that high up.
# A net takes one lift buffer at most, and only while its loads see edges of
# 0.2 ns or less at the slow corner: on layout L66 three lift buffers on a
# leaf net already driven by a 16x buffer took the slew at that net's clock
# gates to 0.27 ns and at their own inputs to 0.32 ns.
set ::port_latency_lift_slew 0.200

proc port_latency_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc port_latency_lift {port_mean late_margin} {
  set block  [ord::get_db_block]

  # The sign-off measures from the mean of all registers of the clock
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
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set step   0.13
  set chosen [dict create]
  set upper_nets [dict create]
  set registers [concat \
    [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells]]
  foreach register $registers {
    set pin [get_pins -quiet "[get_full_name $register]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $mean + $late_margin} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
    set net [$iterm getNet]
    set sense 0
    for {set level 0} {$level < 12} {incr level} {
      set driver_out [port_latency_driver $net]
      if {$driver_out eq "NULL"} {
        break
      }
      set driver [$driver_out getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      set sense [expr {$sense ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
      set input [port_latency_input $driver]
      if {$input eq "NULL"} {
        break
      }
      set upper [$input getNet]
      set upper_arrival [get_property [get_pins -quiet "[$driver getName]/[[$input getMTerm] getName]"] arrival_max_rise]
      set net $upper
      if {$sense || ![string is double -strict $upper_arrival]} {
        continue
      }
      set taken [expr {[dict exists $chosen [$upper getName]] ? [llength [dict get $chosen [$upper getName]]] : 0}]
      set room [expr {8 - [port_latency_loads $upper] - int(ceil(($taken + 1) / 8.0))}]
      if {$upper_arrival + $step < $mean - $late_margin} {
        break
      }
      if {$upper_arrival + $step <= $mean + $late_margin - 0.1 && $room >= 0 && $taken < 8
          && [port_latency_net_slew $upper] <= $::port_latency_lift_slew} {
        dict lappend chosen [$upper getName] $iterm
        dict set upper_nets [$upper getName] $upper
        break
      }
    }
  }
  set lifted 0
  set made   0
  set serial 0
  dict for {name iterms} $chosen {
    set upper [dict get $upper_nets $name]
    # nearby registers share a buffer
    set iterms [lsort -command port_latency_by_place $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      set group [lrange $iterms $first [expr {$first + 7}]]
      # A later round, as the routed ECO's, numbers on after the earlier ones
      incr serial
      while {[$block findInst clock_port_lift_$serial] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block $master clock_port_lift_$serial]
      incr made
      set out [odb::dbNet_create $block clock_port_lift_${serial}_net]
      $out setSigType CLOCK
      $buffer setSourceType TIMING
      [$buffer findITerm A] connect $upper
      [$buffer findITerm X] connect $out
      set sx 0
      set sy 0
      foreach iterm $group {
        lappend ::port_latency_left_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $out
        set box [[$iterm getInst] getBBox]
        incr sx [$box xMin]
        incr sy [$box yMin]
        incr lifted
      }
      $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 731 "Port latency: $lifted late port registers taken up their clock path onto $made buffers"
}

# Port registers still late lose a buffer of the tree's padding above them:
# the tree builder delays ungated leaves to the latest gated branch, and once
# the cells behind the gates are sized for the gates' drive the padded
# ingress registers stand 0.4 ns after the mean (layout L70), behind nets with
# no room for a lift buffer. A buffer on such a register's clock path whose
# registers would all still be clocked after the mean less the margin without
# it, and whose loads its input net can take within the fanout limit of 8, is
# taken out and its loads joined to its input net.
proc port_latency_registers_below {net} {
  set pins  {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set out [port_latency_driver_out $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend front [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_*lgcp_* $master]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      } else {
        return {}
      }
    }
  }
  return $pins
}

proc port_latency_driver_out {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_latency_unpad {late_margin early_margin} {
  set block [ord::get_db_block]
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
  set registers [concat \
    [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells]]
  set removed 0
  set joined  0
  set kept [dict create]
  foreach left $::port_latency_left_nets {
    dict set kept [$left getName] 1
  }
  foreach register $registers {
    set pin [get_pins -quiet "[get_full_name $register]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= $mean + $late_margin} {
      continue
    }
    set net [[[sta::sta_to_db_inst $register] findITerm CLK] getNet]
    for {set level 0} {$level < 12} {incr level} {
      set driver_out [port_latency_driver $net]
      if {$driver_out eq "NULL"} {
        break
      }
      set driver [$driver_out getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
        break
      }
      set input [port_latency_input $driver]
      if {$input eq "NULL"} {
        break
      }
      set upper [$input getNet]
      if {$kind eq "buf"} {
        set in_pin  [get_pins "[$driver getName]/A"]
        set out_pin [get_pins "[$driver getName]/X"]
        set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
        set below [port_latency_registers_below $net]
        set earliest 1e9
        foreach sink $below {
          set earliest [expr {min($earliest, [get_property $sink arrival_max_rise])}]
        }
        set loads [expr {[port_latency_loads $upper] - 1 + [port_latency_loads $net]}]
        if {[llength $below] > 0 && $earliest - $delay >= $mean - $early_margin && $loads <= 8
            && ![dict exists $kept [$net getName]]} {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $upper
              incr joined
            }
          }
          lappend ::port_latency_left_nets $upper
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          incr removed
          break
        }
      }
      set net $upper
    }
  }
  utl::info FLW 732 "Port latency: $removed padding buffers taken out above late port registers, $joined loads joined to the net above"
  return $removed
}
