# -----------------------------------------------------------------------------
# clock_lift.tcl  Late clock branches moved up the tree
# -----------------------------------------------------------------------------

# On the routed layout L73 the latest clk_core registers were sigma-delta lane
# entries 1.32 ns after the mean, over the shift mode's limit of 1.2 ns, and
# twelve ingress registers 0.62 ns after it, over the functional limit of
# 0.5 ns, each two or three buffers below nets with room for one more load.
# A late register therefore moves the lowest clock pin above it that can go up
# the tree: its own, a buffer's or a clock gate's. The pin joins the net above
# one to three buffers, or failing that a new buffer on that net. Only buffers
# are passed over, so that the edge stays the same, and never a clock gate.
# A move is made only where the net above keeps within the fanout limit of 8,
# the gain brings the register inside its bound, no register of the moved
# branch comes earlier than the early bound, and every setup path into the
# branch keeps clock_lift_setup after losing the gain. Every move is chosen
# on the timing as the caller extracted it, then made; the nets in
# clock_lift_nets must be routed again.

set ::clock_lift_nets {}

# The gain counted is this share of the delay passed over, since the moved pin
# takes a longer wire from the net above
set ::clock_lift_share 0.85

# Setup paths into the moved registers lose the gain, and must keep this much
set ::clock_lift_setup 0.40

# The moved pin joins the net within this reach of one of its pins, so that
# the net above takes a short wire: on layout L77 pins moved onto trunk nets
# from 200 um away made the whole branch above them 0.19 ns later
set ::clock_lift_reach 40.0

# A new buffer's own delay, and the most loads it takes
set ::clock_lift_buffer_delay 0.15
set ::clock_lift_buffer_loads 8

proc clock_lift_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_lift_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Distance in um from an instance to the nearest pin of a net
proc clock_lift_distance {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e12
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set dx [expr {abs(([$other xMin] + [$other xMax]) / 2 - $x)}]
    set dy [expr {abs(([$other yMin] + [$other yMax]) / 2 - $y)}]
    set best [expr {min($best, $dx + $dy)}]
  }
  expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc clock_lift_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_lift_arrival {iterm} {
  set pin [get_pins -quiet [clock_lift_name $iterm]]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  expr {[string is double -strict $arrival] ? $arrival : ""}
}

# Register clock pins below a pin of the clock tree
proc clock_lift_sinks {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf_|inv_|.*lgcp_)} [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set sinks {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal]} {
        set sinks [concat $sinks [clock_lift_sinks $load]]
      }
    }
  }
  return $sinks
}

# Names, earliest arrival (all and port registers) after the gains already
# granted, the least gain already granted and the worst setup slack at D
proc clock_lift_branch {node gained port} {
  set names {}
  set earliest      1e9
  set port_earliest 1e9
  set below         1e9
  set setup         1e9
  foreach sink [clock_lift_sinks $node] {
    set name [clock_lift_name $sink]
    set arrival [clock_lift_arrival $sink]
    if {$arrival eq ""} {
      continue
    }
    lappend names $name
    set before [expr {[dict exists $gained $name] ? [dict get $gained $name] : 0.0}]
    set arrival [expr {$arrival - $before}]
    set earliest [expr {min($earliest, $arrival)}]
    if {[dict exists $port $name]} {
      set port_earliest [expr {min($port_earliest, $arrival)}]
    }
    set below [expr {min($below, $before)}]
    set data [get_pins -quiet "[file dirname $name]/D"]
    if {$data ne ""} {
      set slack [get_property $data slack_max]
      if {[string is double -strict $slack]} {
        set setup [expr {min($setup, $slack)}]
      }
    }
  }
  list $names $earliest $port_earliest $below $setup
}

proc clock_lift_repair {port_late all_late early} {
  set total 0.0
  set count 0
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
      if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set arrivals [get_full_name $pin] $arrival
      }
    }
  }
  set mean [expr {$total / $count}]

  # port registers and the bound of each register
  set port [dict create]
  foreach cell [concat [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] \
                       [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells]] {
    dict set port "[get_full_name $cell]/CLK" 1
  }
  set late {}
  dict for {name arrival} $arrivals {
    set bound [expr {[dict exists $port $name] ? $port_late : $all_late}]
    if {$arrival > $mean + $bound} {
      lappend late [list [expr {$arrival - $mean - $bound}] $name]
    }
  }
  set late [lsort -real -decreasing -index 0 $late]

  set gained  [dict create]
  set pending [dict create]
  set passed  [dict create]
  set moves   {}
  set buffers [dict create]
  set stuck   {}
  set taken_pins [dict create]
  # first pins moved onto nets with room, then new buffers for the rest
  foreach kind {join buffer} {
    set left {}
    foreach item $late {
      lassign $item need name
      if {[dict exists $gained $name]} {
        set need [expr {$need - [dict get $gained $name]}]
      }
      if {$need <= 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      set node [$inst findITerm CLK]
      set done 0
      for {set level 0} {$level < 16 && !$done} {incr level} {
        set driver_out [clock_lift_driver [$node getNet]]
        if {$driver_out eq "NULL"} {
          break
        }
        set driver [$driver_out getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
          # the gate itself is the next pin to move
          set node [$driver findITerm CLK]
          continue
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
          break
        }
        set input [$driver findITerm A]
        if {[$input getNet] eq "NULL"} {
          break
        }

        # one to three buffers passed over, the fewest that bring the register in
        set node_arrival [clock_lift_arrival $node]
        set branch {}
        set over $driver
        for {set span 1} {$span <= 3 && $node_arrival ne ""} {incr span} {
          if {![string match sg13g2_buf_* [[$over getMaster] getName]] || [dict exists $passed [[$node getInst] getName]]} {
            break
          }
          set over_input [$over findITerm A]
          set upper [$over_input getNet]
          if {$upper eq "NULL" || [clock_lift_driver $upper] eq "NULL"} {
            break
          }
          set upper_name [$upper getName]
          set upper_arrival [clock_lift_arrival $over_input]
          set taken [expr {[dict exists $pending $upper_name] ? [dict get $pending $upper_name] : 0}]
          if {$kind eq "join"} {
            set room [expr {[clock_lift_loads $upper] + $taken < 8}]
            set cost 0.0
          } else {
            set room [expr {([dict exists $buffers $upper_name]
                             && [llength [dict get $buffers $upper_name]] < $::clock_lift_buffer_loads)
                            || [clock_lift_loads $upper] + $taken < 8}]
            set cost $::clock_lift_buffer_delay
          }
          if {$upper_arrival ne "" && $room && ![dict exists $taken_pins [clock_lift_name $node]]
              && [clock_lift_distance [$node getInst] $upper] <= $::clock_lift_reach} {
            if {[llength $branch] == 0} {
              set branch [clock_lift_branch $node $gained $port]
            }
            lassign $branch names earliest port_earliest below setup
            set gain [expr {$::clock_lift_share * ($node_arrival - $upper_arrival) - $cost - $below}]
            if {[llength $names] > 0 && $gain >= $need && $setup - $gain >= $::clock_lift_setup
                && $earliest - $gain >= $mean - $early && $port_earliest - $gain >= $mean - $port_late} {
              if {$kind eq "join"} {
                lappend moves [list $node $upper]
                dict incr pending $upper_name
              } else {
                if {![dict exists $buffers $upper_name]} {
                  dict incr pending $upper_name
                }
                dict lappend buffers $upper_name $node
              }
              # buffers passed over do not move themselves, since their
              # branch no longer holds the moved pin
              set passing $driver
              for {set step 0} {$step < $span} {incr step} {
                dict set passed [$passing getName] 1
                set passing [[clock_lift_driver [[$passing findITerm A] getNet]] getInst]
              }
              foreach sink $names {
                set before [expr {[dict exists $gained $sink] ? [dict get $gained $sink] : 0.0}]
                dict set gained $sink [expr {$before + $gain}]
              }
              dict set taken_pins [clock_lift_name $node] 1
              set done 1
              break
            }
          }
          set over [[clock_lift_driver $upper] getInst]
        }
        set node $input
      }
      if {!$done} {
        lappend left $item
      }
    }
    set late $left
  }
  foreach item $late {
    lappend stuck [lindex $item 1]
  }

  # the moves
  foreach move $moves {
    lassign $move node upper
    lappend ::clock_lift_nets [$node getNet] $upper
    $node disconnect
    $node connect $upper
  }
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set serial 0
  dict for {upper_name nodes} $buffers {
    incr serial
    while {[$block findInst clock_lift_$serial] ne "NULL"} {
      incr serial
    }
    set upper  [$block findNet $upper_name]
    set buffer [odb::dbInst_create $block $master clock_lift_$serial]
    set out    [odb::dbNet_create $block clock_lift_${serial}_net]
    $out setSigType CLOCK
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $out
    lappend ::clock_lift_nets $upper $out
    set sx 0
    set sy 0
    foreach node $nodes {
      lappend ::clock_lift_nets [$node getNet]
      $node disconnect
      $node connect $out
      set box [[$node getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 741 [format "Clock lift: mean %.3f ns; %d clock pins joined a net up the tree and %d took %d new buffers; %d registers left later than %.2f ns (port) or %.2f ns after the mean, such as %s" \
    $mean [llength $moves] [llength [concat {*}[dict values $buffers]]] [dict size $buffers] \
    [llength $stuck] $port_late $all_late [lrange $stuck 0 3]]
  return [expr {[llength $moves] + [dict size $buffers]}]
}
