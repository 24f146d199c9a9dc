# -----------------------------------------------------------------------------
# eco_scan.tcl  Clock, reset, scan enable and chains of new flip-flops
# -----------------------------------------------------------------------------

# =============================================================================
# Chain list
# =============================================================================

# Chains as {index clock domain names}
proc eco_read_chains {path} {
  set ::eco_chains {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> index clock domain length]} {
      lappend ::eco_chains [list $index $clock $domain {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lset ::eco_chains end 3 [concat [lindex $::eco_chains end 3] [list $name]]
    }
  }
  close $stream
  foreach chain $::eco_chains {
    if {[llength [lindex $chain 3]] == 0} {
      utl::error FLW 981 "ECO: chain [lindex $chain 0] of $path lists no flip-flops."
    }
  }
  utl::info FLW 982 "ECO: [llength $::eco_chains] scan chains read from $path."
}

proc eco_write_chains {path} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream "# chain clock domain length, then the flops from scan_in to scan_out"
  foreach chain $::eco_chains {
    lassign $chain index clock domain names
    puts $stream "chain $index $clock $domain [llength $names]"
    foreach name $names {
      puts $stream "  $name"
    }
  }
  close $stream
}

# =============================================================================
# Neighbours
# =============================================================================

# Flops by name prefix, with centers
proc eco_flops_like {prefixes} {
  set flops {}
  foreach inst [$::eco_block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set name [eco_plain [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend flops [list $inst [eco_center $inst]]
        break
      }
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 983 "ECO: no flip-flops named $prefixes*."
  }
  return $flops
}

# Net on pin of the neighbour nearest point (inst's center by default) that
# still has room for a load, its distance and the neighbour
proc eco_nearest_pin_net {inst flops pin {point {}}} {
  if {$point eq {}} {
    set point [eco_center $inst]
  }
  set best NULL
  set best_distance 0
  foreach flop $flops {
    lassign $flop other center
    if {$other eq $inst} {
      continue
    }
    set net [[$other findITerm $pin] getNet]
    if {$net eq "NULL" || [eco_loads $net] >= $::eco_fanout} {
      continue
    }
    set distance [eco_distance $center $point]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_flop $other
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 984 "ECO: no $pin net with room near [eco_plain [$inst getName]]."
  }
  return [list $best $best_distance $best_flop]
}

# Net on pin, from the nearest flop of the same registers with room on it; its
# root must be that of the reference register.
proc eco_hook {inst pin flops reference {point {}}} {
  lassign [eco_nearest_pin_net $inst $flops $pin $point] net distance flop
  set want [eco_root [eco_pin_net [eco_inst $reference] $pin]]
  if {[eco_root $net] ne $want} {
    utl::error FLW 985 "ECO: $pin net [$net getName] of [eco_plain [$inst getName]] is not that of $reference."
  }
  eco_connect [$inst findITerm $pin] $net
  lappend ::eco_hooks [format "%-56s %-8s %-32s %6.1f um" [eco_plain [$inst getName]] $pin [eco_plain [$net getName]] \
    [expr {double($distance) / [$::eco_block getDbUnitsPerMicron]}]]
  return $flop
}

# =============================================================================
# Stitching
# =============================================================================

# Inserts inst into the nearest chain of its clock and domain, after the
# nearest flop that is not last: the new flop takes the successor's scan input
# and drives it. Scan enable comes from the nearest flop of those chains with room.
proc eco_stitch {inst clock domain} {
  set point [eco_center $inst]
  set best {}
  set best_distance 0
  set members {}
  set position 0
  foreach chain $::eco_chains {
    lassign $chain index chain_clock chain_domain names
    if {$chain_clock eq $clock && $chain_domain eq $domain} {
      set last [expr {[llength $names] - 1}]
      for {set slot 0} {$slot < $last} {incr slot} {
        set name [lindex $names $slot]
        if {![dict exists $::eco_chain_flops $name]} {
          set flop [eco_inst $name]
          dict set ::eco_chain_flops $name [list $flop [eco_center $flop]]
        }
        lassign [dict get $::eco_chain_flops $name] flop center
        lappend members [list $flop $center]
        set distance [eco_distance $center $point]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $position $slot]
          set best_distance $distance
        }
      }
    }
    incr position
  }
  if {$best eq {}} {
    utl::error FLW 986 "ECO: no scan chain of $clock in $domain."
  }
  lassign $best position slot
  set names [lindex $::eco_chains $position 3]
  set successor [eco_inst [lindex $names [expr {$slot + 1}]]]
  set shift [$successor findITerm SCD]
  eco_connect [$inst findITerm SCD] [$shift getNet]
  eco_connect $shift [eco_pin_net $inst Q]
  lset ::eco_chains $position 3 [linsert $names [expr {$slot + 1}] [eco_plain [$inst getName]]]

  lassign [eco_nearest_pin_net $inst $members SCE] enable distance
  eco_connect [$inst findITerm SCE] $enable
  set dbu [$::eco_block getDbUnitsPerMicron]
  lappend ::eco_hooks [format "%-56s %-8s %-32s %6.1f um" [eco_plain [$inst getName]] SCE [eco_plain [$enable getName]] \
    [expr {double($distance) / $dbu}]]
  lappend ::eco_hooks [format "%-56s %-8s chain %d after %s" [eco_plain [$inst getName]] SCD \
    [lindex $::eco_chains $position 0] [lindex $names $slot]]
}
set ::eco_hooks {}
set ::eco_chain_flops [dict create]
