# -----------------------------------------------------------------------------
# port_buffers.tcl  A buffer at every port that meets logic
# -----------------------------------------------------------------------------

# The flow buffers ports before the scan stitch connects scan_in and scan_out,
# and skips inputs under case analysis and outputs driven by a kept clamp;
# setup repair may also remove a port buffer. Before every legalization from
# global placement on, a port that meets a gate gets a buffer beside it,
# always-on and kept from repair.

proc dsync_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}
}

# Point in the core nearest the port
proc dsync_port_point {block bterm} {
  set core   [$block getCoreArea]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set box    [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
       [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
}

proc dsync_port_buffers {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set vdd    [$block findNet VDD]
  set vss    [$block findNet VSS]
  set added  {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$bterm getIoType] ni {INPUT OUTPUT}
        || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }

    # Pins on the port's net; each must be placed
    set logic 0
    set ready 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        set ready 0
      }
      if {([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![dsync_is_buffer $inst])
          || ([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![dsync_is_buffer $inst])} {
        incr logic
      }
    }
    if {!$ready || $logic == 0 || [$bterm getName] in $clock_ports} {
      continue
    }

    # The port moves to a net of its own behind the new buffer, so no pin of a
    # kept cell (the clamps that drive ports) is disconnected. The old net is
    # renamed first: the written netlist names a port's net after the port, and
    # an inner net left with that name would join both drivers.
    set name   [regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set name   [string trimright $name _]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    $net rename "${name}_inner"
    set outer  [odb::dbNet_create $block [$bterm getName]]
    $bterm disconnect
    $bterm connect $outer
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $outer
    }
    set point [dsync_port_point $block $bterm]
    $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
                        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        dsync_supply $iterm $vdd
      } elseif {[$iterm getSigType] eq "GROUND"} {
        dsync_supply $iterm $vss
      }
    }
    $buffer setDoNotTouch 1
    lappend added [$bterm getName]
  }
  if {[llength $added] > 0} {
    utl::info FLW 805 "Ports: [llength $added] buffered at the port ([join [lrange $added 0 5] {, }][expr {[llength $added] > 6 ? { ...} : {}}])."
  }
}
