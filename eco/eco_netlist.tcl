# -----------------------------------------------------------------------------
# eco_netlist.tcl  Lookups and cell creation for the layout ECO
# -----------------------------------------------------------------------------

set ::eco_block  [ord::get_db_block]
set ::eco_db     [ord::get_db]
set ::eco_fanout 8

# New cells as {inst anchor switched}, nets whose pins changed, and the point
# and domain that the cells created next are placed near
set ::eco_cells    {}
set ::eco_touched  [dict create]
set ::eco_anchor   {0 0}
set ::eco_switched 0

# =============================================================================
# Names and lookups
# =============================================================================

# The database keeps the brackets of names escaped, as the netlist reader left them.
proc eco_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_plain {name} {
  string map {\\ {}} $name
}

proc eco_inst {name} {
  set inst [$::eco_block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 953 "ECO: [eco_plain [$inst getName]]/$pin is not connected."
  }
  return [$iterm getNet]
}

# Register output
proc eco_q {register} {
  eco_pin_net [eco_inst $register] Q
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Net and its buffered copies
proc eco_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {[$iterm isInputSignal] && [eco_is_buffer [$iterm getInst]]} {
        set out [eco_output_net [$iterm getInst]]
        if {$out ne "NULL" && $out ni $copies} {
          lappend copies $out
        }
      }
    }
  }
  return $copies
}

# First driver that is neither buffer nor inverter, and the count of inverters
# on the way, so that two nets can be told to carry the same signal
proc eco_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [eco_pin_net $inst A]
  }
  utl::error FLW 954 "ECO: no root found behind [$net getName]."
}

# Path through logic alone
proc eco_reaches {net pin} {
  set seen [dict create [$net getName] 1]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {$iterm eq $pin} {
        return 1
      }
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set out [eco_output_net $inst]
      if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
        dict set seen [$out getName] 1
        lappend pending $out
      }
    }
  }
  return 0
}

# =============================================================================
# Existing logic by support and function
# =============================================================================

# Liberty function of an output pin as a Tcl expression over the array v
proc eco_function {master pin} {
  set key $master/$pin
  if {![dict exists $::eco_functions $key]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$port eq "" || [set text [get_property $port function]] eq ""} {
      utl::error FLW 964 "ECO: no function for $master/$pin in the libraries."
    }
    regsub -all {[A-Za-z_][A-Za-z_0-9]*} [string map {* && + ||} $text] {$v(&)} body
    dict set ::eco_functions $key $body
  }
  dict get $::eco_functions $key
}
set ::eco_functions [dict create]

proc eco_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Registers, ports and tie cells behind a net, as sorted names
proc eco_support {net} {
  set key [$net getName]
  if {[dict exists $::eco_supports $key]} {
    return [dict get $::eco_supports $key]
  }
  set driver [eco_driver $net]
  if {$driver eq "NULL"} {
    set support [list [eco_plain $key]]
  } elseif {![eco_is_logic [$driver getInst]]} {
    set support [list [eco_plain [[$driver getInst] getName]]]
  } else {
    set support {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend support {*}[eco_support [$iterm getNet]]
      }
    }
    set support [lsort -unique $support]
  }
  dict set ::eco_supports $key $support
  return $support
}
set ::eco_supports [dict create]

# Value of a net for the register values in ::eco_values
proc eco_value {net} {
  set key [$net getName]
  if {[info exists ::eco_values($key)]} {
    return $::eco_values($key)
  }
  set driver [eco_driver $net]
  set inst [$driver getInst]
  if {![eco_is_logic $inst]} {
    return $::eco_values([eco_plain [$inst getName]])
  }
  array set v {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set v([[$iterm getMTerm] getName]) [eco_value [$iterm getNet]]
    }
  }
  set ::eco_values($key) [expr {[expr [eco_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]] ? 1 : 0}]
}

# Existing net in the logic cone of seed that depends on exactly the given
# registers and computes expression or its complement. Signals map a name of
# the expression to its registers, most significant first. The witness (names
# and values, the rest 0) sets the expression, and it is tried with each
# register flipped and on random values. Returns {net inverted}, a net with
# room for a load first.
proc eco_find {seed signals expression witness} {
  set registers {}
  dict for {name bits} $signals {
    lappend registers {*}$bits
  }
  set support [lsort -unique $registers]

  set cone [dict create [$seed getName] $seed]
  set nets [list $seed]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [eco_driver $net]
      if {$driver eq "NULL" || ![eco_is_logic [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $cone [$input getName]]} {
          dict set cone [$input getName] $input
          lappend next $input
        }
      }
    }
    set nets $next
  }

  set start [dict create]
  dict for {name bits} $signals {
    set value [expr {[dict exists $witness $name] ? [dict get $witness $name] : 0}]
    foreach register $bits index [lreverse [lsearch -all $bits *]] {
      dict set start $register [expr {($value >> $index) & 1}]
    }
  }
  set vectors [list $start]
  foreach register $support {
    lappend vectors [dict replace $start $register [expr {1 - [dict get $start $register]}]]
  }
  # A fixed seed, so that every run tries the same vectors
  expr {srand(20261222)}
  for {set count 0} {$count < 256} {incr count} {
    set vector {}
    foreach register $support {
      lappend vector $register [expr {int(rand() * 2)}]
    }
    lappend vectors $vector
  }
  set names [dict keys $signals]
  set body [list expr $expression]

  set found {}
  dict for {name net} $cone {
    if {[eco_support $net] ne $support} {
      continue
    }
    set same 1
    set opposite 1
    foreach vector $vectors {
      set values {}
      foreach bits [dict values $signals] {
        set value 0
        foreach register $bits {
          set value [expr {2 * $value + [dict get $vector $register]}]
        }
        lappend values $value
      }
      set want [expr {[apply [list $names $body] {*}$values] ? 1 : 0}]
      array unset ::eco_values
      array set ::eco_values $vector
      set have [eco_value $net]
      set same     [expr {$same && $have == $want}]
      set opposite [expr {$opposite && $have != $want}]
      if {!$same && !$opposite} {
        break
      }
    }
    if {$same || $opposite} {
      foreach copy [eco_copies $net] {
        lappend found [list [eco_loads $copy] $copy $opposite]
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 965 "ECO: no net behind [eco_plain [$seed getName]] computes $expression."
  }
  set best [lindex [lsort -integer -index 0 $found] 0]
  utl::info FLW 966 "ECO: [eco_plain [[lindex $best 1] getName]] carries [expr {[lindex $best 2] ? "the complement of " : ""}]$expression"
  lrange $best 1 2
}

# Copy of a signal with room for one more load whose pins come nearest the
# given point, so that the existing net grows least. New gates stand beside
# the pins they tap, so no relay is put in; repair buffers a long tap.
proc eco_tap {net {point {}}} {
  if {$point eq {}} {
    set point $::eco_anchor
  }
  set best NULL
  set best_distance 0
  foreach copy [eco_copies $net] {
    if {[eco_loads $copy] >= $::eco_fanout} {
      continue
    }
    set distance [lindex [eco_nearest_pin $copy $point] 0]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    return [eco_split $net $point]
  }
  return $best
}

# Nearest pin of a net, optionally of one domain (1 switched)
proc eco_nearest_pin {net point {skip NULL} {domain {}}} {
  set best {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || ($domain ne {} && [eco_in_sw $inst] != $domain)} {
      continue
    }
    set place [expr {[dict exists $::eco_anchors $inst] ? [dict get $::eco_anchors $inst] : [eco_center $inst]}]
    set distance [eco_distance $place $point]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  if {$best eq {}} {
    set best [list 0 $point]
  }
  return $best
}

proc eco_in_sw {inst} {
  set group [$inst getGroup]
  expr {$group ne "NULL" && [$group getName] eq "R_SW"}
}

# Where every copy of a signal is full, a buffer beside point takes over the
# load of the nearest copy that lies nearest point, and has room for more.
# The buffer stays in the power domain of the copy's driver.
proc eco_split {net point} {
  set copy NULL
  set load NULL
  foreach candidate [eco_copies $net] {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set distance [eco_distance [eco_center [$iterm getInst]] $point]
      if {$load eq "NULL" || $distance < $best_distance} {
        set copy $candidate
        set load $iterm
        set best_distance $distance
      }
    }
  }
  if {$load eq "NULL"} {
    utl::error FLW 957 "ECO: no copy of [$net getName] has a load to take over."
  }
  set driver [eco_driver $copy]
  set switched [expr {$driver ne "NULL" && [eco_in_sw [$driver getInst]]}]
  set anchor $::eco_anchor
  set domain $::eco_switched
  eco_near $point $switched
  set name "eco_tap_[llength $::eco_splits]"
  set buffer [eco_new_inst sg13g2_buf_1 $name]
  eco_near $anchor $domain
  eco_connect [$buffer findITerm A] $copy
  eco_anchor_inputs $buffer
  set out [eco_new_net "${name}_net"]
  [$buffer findITerm X] connect $out
  eco_connect $load $out
  lappend ::eco_splits "[eco_plain [$copy getName]] -> $name for [eco_plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
  return $out
}
set ::eco_splits {}

# =============================================================================
# New cells
# =============================================================================

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# Anchor and domain of the next cells
proc eco_near {point switched} {
  set ::eco_anchor   $point
  set ::eco_switched $switched
}

proc eco_new_inst {master name} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 958 "ECO: no cell $master in the libraries."
  }
  set inst [odb::dbInst_create $::eco_block $cell [eco_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 959 "ECO: instance $name exists already."
  }
  if {$::eco_switched} {
    set region [$::eco_block findRegion R_SW]
    $region addInst $inst
    [lindex [$region getGroups] 0] addInst $inst
  }
  lappend ::eco_cells [list $inst $::eco_anchor $::eco_switched]
  return $inst
}

# A new gate stands at the center of its inputs: a new net counts at its
# driver, an existing one at its pin nearest the anchor, where the gate taps it.
proc eco_anchor_inputs {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [dict exists $::eco_anchors [$driver getInst]]} {
      lappend points [dict get $::eco_anchors [$driver getInst]]
    } else {
      lappend points [lindex [eco_nearest_pin $net $::eco_anchor $inst] 1]
    }
  }
  if {[llength $points] == 0} {
    return
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  eco_set_anchor $inst [list $x $y]
}

proc eco_set_anchor {inst point} {
  dict set ::eco_anchors $inst $point
  set index [lsearch -exact -index 0 $::eco_cells $inst]
  lset ::eco_cells $index 1 $point
}
set ::eco_anchors  [dict create]

proc eco_new_net {name} {
  set net [odb::dbNet_create $::eco_block [eco_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 960 "ECO: net $name exists already."
  }
  eco_touch $net
  return $net
}

# A gate named name with its inputs on the given nets, each taken where it has
# room. Returns the new net on its output, named after the gate.
proc eco_gate {master name args} {
  set inst [eco_new_inst $master $name]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      utl::error FLW 961 "ECO: $master has no input $pin."
    }
    eco_connect $iterm [eco_tap $net]
  }
  eco_anchor_inputs $inst
  set out [eco_new_net "${name}_net"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  return $out
}

proc eco_not {name net} {
  eco_gate sg13g2_inv_1 $name A $net
}

# AND tree
proc eco_and {name nets} {
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    set index 0
    for {set first 0} {$first < [llength $nets]} {incr first 4} {
      set group [lrange $nets $first [expr {$first + 3}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set master [lindex {{} {} sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1} [llength $group]]
      set pins {}
      foreach pin {A B C D} net $group {
        if {$net ne ""} {
          lappend pins $pin $net
        }
      }
      lappend next [eco_gate $master "${name}_${level}_$index" {*}$pins]
      incr index
    }
    set nets $next
    incr level
  }
  return [lindex $nets 0]
}

# NOR of two to four nets
proc eco_none {name nets} {
  set master [lindex {{} {} sg13g2_nor2_1 sg13g2_nor3_1 sg13g2_nor4_1} [llength $nets]]
  if {$master eq ""} {
    utl::error FLW 962 "ECO: $name takes two to four nets."
  }
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  eco_gate $master $name {*}$pins
}

# High when the nets hold the bits of a string of 0 and 1, one character a
# net: the ones are ANDed as they are, the zeros through NOR gates of up to four.
proc eco_match {name nets bits} {
  if {[string length $bits] != [llength $nets]} {
    utl::error FLW 963 "ECO: $name has [llength $nets] nets for the bits $bits."
  }
  set ones {}
  set zeros {}
  foreach net $nets bit [split $bits {}] {
    if {$bit} {
      lappend ones $net
    } else {
      lappend zeros $net
    }
  }
  if {[llength $ones] == 1 && [llength $zeros] == 1} {
    return [eco_gate sg13g2_nor2b_1 $name A [lindex $zeros 0] B_N [lindex $ones 0]]
  }
  set terms $ones
  set groups [expr {([llength $zeros] + 3) / 4}]
  for {set index 0} {$index < $groups} {incr index} {
    set first [expr {$index * [llength $zeros] / $groups}]
    set next  [expr {($index + 1) * [llength $zeros] / $groups}]
    set group [lrange $zeros $first [expr {$next - 1}]]
    if {[llength $group] == 1} {
      lappend terms [eco_not "${name}_zero_$index" [lindex $group 0]]
    } else {
      lappend terms [eco_none "${name}_zero_$index" $group]
    }
  }
  if {[llength $terms] == 1} {
    return [lindex $terms 0]
  }
  eco_and $name $terms
}

# A scan flip-flop as synthesis names it: instance register$suffix, output
# net register. It takes the clock leaf of the flop of its registers nearest
# the anchor that has room, and stands beside that flop; reset, scan enable and
# scan input are joined once it is placed.
proc eco_flop {register suffix flops reference} {
  set inst [eco_new_inst sg13g2_sdfrbpq_1 "$register$suffix"]
  [$inst findITerm Q] connect [eco_new_net $register]
  set neighbour [eco_hook $inst CLK $flops $reference $::eco_anchor]
  eco_set_anchor $inst [eco_center $neighbour]
  return $inst
}

proc eco_drive {inst net} {
  eco_connect [$inst findITerm D] [eco_tap $net]
}
