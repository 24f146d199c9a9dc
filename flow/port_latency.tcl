# -----------------------------------------------------------------------------
# port_latency.tcl  Late port registers taken off their last buffer
# -----------------------------------------------------------------------------

# Each port register must be clocked within 0.5 ns of the mean of all port
# registers. In layout L19 the tree hung the ingress registers behind a
# heavily loaded buffer, 0.65 ns after the mean by sign-off's extraction,
# while most port registers are the serializer registers of the gated channel
# clocks. A leaf buffer that clocks a port register more than 0.25 ns after
# the mean is driven from the input of the buffer that drove it, one level up
# the tree, where that buffer does not invert. Three rounds are made.
set block       [ord::get_db_block]
set late_margin 0.25

proc port_latency_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc port_latency_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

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
    set clock_net [[$register findITerm CLK] getNet]
    set leaf_out  [port_latency_driver $clock_net]
    if {$leaf_out eq "NULL"} {
      continue
    }
    set leaf [$leaf_out getInst]
    if {[lsearch -exact $moved [$leaf getName]] >= 0} {
      continue
    }
    set leaf_in [port_latency_input $leaf]
    set parent_out [port_latency_driver [$leaf_in getNet]]
    if {$parent_out eq "NULL"} {
      continue
    }
    set parent [$parent_out getInst]
    if {![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      continue
    }
    set upper_net [[port_latency_input $parent] getNet]
    $leaf_in disconnect
    $leaf_in connect $upper_net
    lappend moved [$leaf getName]
  }
  estimate_parasitics -placement
  utl::info FLW 711 [format "Port latency, round %d: %d port registers, clock arrival mean %.3f ns, latest %.3f ns, %d leaf buffers moved up one level" \
    $round [dict size $arrivals] $mean $latest [llength $moved]]
}
