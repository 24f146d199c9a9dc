# -----------------------------------------------------------------------------
# eco_layout.tcl  STATUS[5] added to the finished layout of L40
# -----------------------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $eco_dir] flow]
set start    $::env(ECO_START)
set out      $::env(ECO_RESULTS)
file mkdir $out

# =============================================================================
# Start database
# =============================================================================

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db [file join $start 6_final.odb]
read_sdc [file join $start 6_final.sdc]
source [file join $flow_dir set_rc.tcl]
source [file join $flow_dir fastroute.tcl]
source [file join $eco_dir eco_netlist.tcl]
source [file join $eco_dir eco_place.tcl]
source [file join $eco_dir eco_scan.tcl]

set sw_region [$::eco_block findRegion R_SW]
if {$sw_region eq "NULL" || [llength [$sw_region getGroups]] != 1} {
  utl::error FLW 991 "ECO: the start database has no region R_SW with one group."
}
set sw_group [lindex [$sw_region getGroups] 0]

# Start cells as placed
set start_cells [dict create]
foreach inst [$::eco_block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [eco_is_fill $inst]]
}

global_route -start_incremental

# =============================================================================
# Register bank: write decode and clear of STATUS[5]
# =============================================================================

# Neighbours for clock and reset
set bank u_ring.u_regbank
set core_bank [eco_flops_like [lmap name {clr_sticky stage_ snap_bank crc cfg_} {string cat "$bank." $name}]]
set core_reference "$bank.clr_sticky\[0\]\$_DFF_PP0_"
for {set chan 0} {$chan < 5} {incr chan} {
  set channel($chan) [eco_flops_like [list "gen_chan\[$chan\].u_chan."]]
}

# clr_lost[c] follows a write to page 0x10+c, index 0x08, with data bit 5 set.
# The clears of STATUS[2:0] decode the same write, so each takes that net.
set wr_data_5 [eco_q "u_ring.wr_data\[5\]\$_DFFE_PP0P_"]
set write_signals [dict create \
  request [list "$bank.u_wr_sync.q\$_DFF_PN0_"] \
  acknowledge [list "$bank.wr_ack\$_DFF_PN0_"] \
  address [lmap bit {15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} {string cat "u_ring.wr_addr\[$bit\]\$_DFFE_PP0P_"}]]

for {set chan 0} {$chan < 5} {incr chan} {
  set sticky_clear [eco_inst "$bank.clr_sticky\[[expr {3 * $chan}]\]\$_DFF_PP0_"]
  set page [expr {(0x10 + $chan) << 8 | 0x08}]
  lassign [eco_find [eco_pin_net $sticky_clear D] $write_signals \
    "(\$request ^ \$acknowledge) && \$address == $page" [dict create request 1 address $page]] write inverted
  eco_near [eco_center $sticky_clear] 0
  set clear($chan) [eco_flop "$bank.clr_lost\[$chan\]" {$_DFF_PP0_} $core_bank $core_reference]
  eco_drive $clear($chan) [eco_match $bank.eco_clr_lost_$chan [list $write $wr_data_5] [lindex {11 01} $inverted]]
}

# =============================================================================
# Channels: stop without a flag, lost_sticky and status[5]
# =============================================================================

set clamps {}

# lost = writing & ~restart & stop, where the packer's stop is restart, a loss
# of rate valid or a beat of the channel's own repeater with rep_chan == c and
# Cm 0. The packer's net of stop is found by its registers and function.
for {set chan 0} {$chan < 5} {incr chan} {
  set unit   "gen_chan\[$chan\]"
  set pack   "$unit.u_chan.pack"
  set status "$unit.u_chan.status_block"
  set sticky [eco_inst "$status.sticky\[0\]\$_DFF_PP0_"]
  set switched($chan) [expr {[$sticky getGroup] eq $sw_group}]

  set writing_flop [eco_inst "$pack.writing\$_DFFE_PP0P_"]
  set stop_signals [dict create \
    restart    [list "$status.restart\$_DFF_PP0_"] \
    rate_valid [list "gen_rate\[$chan\].u_rate.rate_valid\$_DFF_PP0_"] \
    valid      [list "$unit.rep_valid\$_DFF_PP0_"] \
    chan       [lmap bit {2 1 0} {string cat "$unit.rep_chan\[$bit\]\$_DFF_PP0_"}] \
    cm         [lmap bit {13 12 11 10 9 8 7 6 5 4 3 2 1 0} {string cat "$unit.rep_cm\[$bit\]\$_DFF_PP0_"}]]
  lassign [eco_find [eco_pin_net $writing_flop D] $stop_signals \
    "\$restart || !\$rate_valid || (\$valid && \$chan == $chan && \$cm == 0)" \
    [dict create rate_valid 1 valid 1 chan $chan]] stop inverted

  eco_near [eco_center $writing_flop] $switched($chan)
  set lost [eco_match $pack.eco_lost \
    [list [eco_pin_net $writing_flop Q] [eco_q "$status.restart\$_DFF_PP0_"] $stop] [lindex {101 100} $inverted]]

  eco_near [eco_center $sticky] $switched($chan)
  set reference "$status.sticky\[0\]\$_DFF_PP0_"
  set lost_sticky($chan) [eco_flop "$status.lost_sticky" {$_DFF_PP0_} $channel($chan) $reference]
  set lost_q [eco_q "$status.lost_sticky\$_DFF_PP0_"]
  set keep   [eco_not $status.eco_keep_lost [eco_q "$bank.clr_lost\[$chan\]\$_DFF_PP0_"]]
  eco_drive $lost_sticky($chan) [eco_gate sg13g2_a21o_1 $status.eco_lost_next A1 $lost_q A2 $keep B1 $lost]

  set status_5($chan) [eco_flop "$status.status\[5\]" {$_DFF_PP0_} $channel($chan) $reference]
  eco_drive $status_5($chan) $lost_q
  set status_out($chan) [eco_q "$status.status\[5\]\$_DFF_PP0_"]

  # A switched channel's flag leaves R_SW through a clamp of its own, beside
  # the clamp of status[4] and on the same enable.
  if {$switched($chan)} {
    set neighbour [eco_inst "gen_out\[$chan\].g_clamp.u_clamp.g_bit\[4\].u_and"]
    eco_near [eco_center $neighbour] 0
    set clamp "gen_out\[$chan\].g_clamp.u_clamp_lost.g_bit\[0\].u_and"
    set status_out($chan) [eco_gate sg13g2_and2_1 $clamp A $status_out($chan) B [eco_pin_net $neighbour B]]
    eco_set_anchor [eco_inst $clamp] [eco_center $neighbour]
    lappend clamps [eco_inst $clamp]
  }
}

# =============================================================================
# Register bank: stage and snapshot of STATUS[5]
# =============================================================================

# Bit 5 of word 16c+24 (page c+1, index 8) is flat bit 512c+773. Its snapshot,
# copy and read registers stand in L40 already: the snapshot took a constant 0
# on snap_take[c+1] and held otherwise, and the copy and the read path treat it
# as every other bit. The snapshot now takes stage_lost[c] instead, by an OR
# into its next state, which was 0 whenever snap_take[c+1] was set.
for {set chan 0} {$chan < 5} {incr chan} {
  set flat [expr {(16 * $chan + 24) * 32 + 5}]
  set snap [eco_inst "$bank.snap_bank\[$flat\]\$_DFFE_PP0P_"]
  set copy [eco_inst "u_ring.copy_bank\[$flat\]\$_DFFE_PP0P_"]
  if {![eco_reaches [eco_pin_net $snap Q] [$copy findITerm D]]
      || ![eco_reaches [eco_pin_net $copy Q] [[eco_inst "u_ring.read_value\[5\]\$_DFFE_PP0P_"] findITerm D]]} {
    utl::error FLW 996 "ECO: bit $flat of the snapshot does not reach its copy and read_value\[5\]."
  }

  eco_near [eco_center [eco_inst "$bank.stage_flags\[[expr {5 * $chan + 4}]\]\$_DFF_PP0_"]] 0
  set stage($chan) [eco_flop "$bank.stage_lost\[$chan\]" {$_DFF_PP0_} $core_bank $core_reference]
  eco_drive $stage($chan) $status_out($chan)

  eco_near [eco_center $snap] 0
  set hold_next [eco_pin_net $snap D]
  eco_connect [$snap findITerm D] [eco_gate sg13g2_a21o_1 $bank.eco_snap_$flat \
    A1 [eco_q "$bank.snap_take\[[expr {$chan + 1}]\]\$_DFF_PN0_"] \
    A2 [eco_q "$bank.stage_lost\[$chan\]\$_DFF_PP0_"] \
    B1 $hold_next]
  eco_set_anchor [eco_inst $bank.eco_snap_$flat] [eco_center $snap]
}

# =============================================================================
# Netlist check
# =============================================================================

set open_pins {}
foreach cell $::eco_cells {
  set inst [lindex $cell 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$iterm isOutputSignal] && [eco_loads $net] == 0)} {
      lappend open_pins "[eco_plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 994 "ECO: [llength $open_pins] pins of new cells are open or drive nothing: [lrange $open_pins 0 9]"
}
set kinds [dict create]
foreach cell $::eco_cells {
  dict incr kinds [[[lindex $cell 0] getMaster] getName]
}
utl::info FLW 995 "ECO: [llength $::eco_cells] cells added: $kinds"
foreach split $::eco_splits {
  utl::info FLW 997 "ECO: full net split, $split"
}

# =============================================================================
# Placement
# =============================================================================

eco_fill_runs
set new_insts [lmap cell $::eco_cells {lindex $cell 0}]
set masters [dict create]
foreach inst $new_insts {
  dict set masters $inst [[$inst getMaster] getName]
}
set displacement 0
set farthest {}
foreach cell $::eco_cells {
  lassign $cell inst anchor inside
  set distance [eco_place $inst $anchor $inside]
  if {$distance >= $displacement} {
    set displacement $distance
    set farthest [eco_plain [$inst getName]]
  }
}
utl::info FLW 1001 [format "ECO: new cells placed in fill, at most %.1f um from their anchors (%s)" \
  [expr {double($displacement) / [$::eco_block getDbUnitsPerMicron]}] $farthest]

eco_settle $new_insts

# Repair keeps away from clamps, as from the flow's own.
foreach clamp $clamps {
  $clamp setDoNotTouch 1
}

# =============================================================================
# Clock, reset and scan of the new flip-flops
# =============================================================================

eco_read_chains [file join $start scan_chains.txt]
for {set chan 0} {$chan < 5} {incr chan} {
  set unit "gen_chan\[$chan\]"
  set domain [expr {$switched($chan) ? "PD_SW:$unit" : "PD_AON"}]
  foreach flop [list $lost_sticky($chan) $status_5($chan)] {
    eco_hook $flop RESET_B $channel($chan) "$unit.u_chan.status_block.sticky\[0\]\$_DFF_PP0_"
    eco_stitch $flop clk_core $domain
  }
  foreach flop [list $clear($chan) $stage($chan)] {
    eco_hook $flop RESET_B $core_bank $core_reference
    eco_stitch $flop clk_core PD_AON
  }
}
foreach hook $::eco_hooks {
  utl::info FLW 1002 "ECO: $hook"
}
eco_write_chains [file join $out scan_chains.txt]

# =============================================================================
# Routing and hold of the touched paths
# =============================================================================

# Endpoints whose logic changed: the new flip-flops' data and scan inputs, the
# successors' scan inputs and the snapshot bits' data
set endpoints {}
foreach cell $::eco_cells {
  set inst [lindex $cell 0]
  if {[[$inst getMaster] isSequential]} {
    lappend endpoints "[eco_plain [$inst getName]]/D" "[eco_plain [$inst getName]]/SCD"
    foreach load [[eco_pin_net $inst Q] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend endpoints "[eco_plain [[$load getInst] getName]]/SCD"
      }
    }
  }
}
for {set chan 0} {$chan < 5} {incr chan} {
  lappend endpoints "$bank.snap_bank\[[expr {(16 * $chan + 24) * 32 + 5}]\]\$_DFFE_PP0P_/D"
}
set endpoints [lsort -unique $endpoints]

set spef [file join $out eco.spef]
eco_route $out
eco_extract $spef

# Repair of the new cells and of the nets they tap, on the extracted wires:
# every other start cell and net is held by dont_touch meanwhile.
global_route -start_incremental
set held [eco_hold_start $start_cells]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3 -sequence {size buffer} -skip_pin_swap -skip_gate_cloning
eco_release $held
set repaired {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [eco_is_fill $inst]} {
    continue
  }
  set index [lsearch -exact -index 0 $::eco_cells $inst]
  if {$index < 0} {
    set from_sw [eco_driven_from_sw $inst]
    if {$from_sw} {
      $sw_region addInst $inst
      $sw_group addInst $inst
    }
    lappend ::eco_cells [list $inst [eco_center $inst] $from_sw]
    lappend repaired $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  set cell [lindex $::eco_cells [lsearch -exact -index 0 $::eco_cells $inst]]
  eco_place $inst [lindex $cell 1] [lindex $cell 2]
}
utl::info FLW 1013 "ECO: repair added or resized [llength $repaired] new cells."
eco_settle $repaired
eco_route $out
eco_extract $spef

# Hold is kept 0.08 ns above zero at these endpoints, as the flow keeps it, by
# a delay cell ahead of each endpoint short of it; each round routes again.
set hold_margin 0.08
set hold_cells {}
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach endpoint $endpoints {
    if {[get_property [get_pins $endpoint] slack_min] < $hold_margin} {
      lappend short $endpoint
    }
  }
  if {[llength $short] == 0} {
    break
  }
  global_route -start_incremental
  set added {}
  foreach endpoint $short {
    set pin  [get_pins $endpoint]
    set load [$::eco_block findITerm [eco_name $endpoint]]
    set name "eco_hold_[llength $hold_cells]"
    eco_touch [$load getNet]
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $name -net_name ${name}_net]
    set cell [$::eco_block findInst [get_full_name $cell]]
    set owner [$load getInst]
    if {[$owner getGroup] eq $sw_group} {
      $sw_region addInst $cell
      $sw_group addInst $cell
    }
    eco_place $cell [eco_center $owner] [expr {[$owner getGroup] eq $sw_group}]
    eco_touch [$load getNet]
    lappend added $cell
    lappend hold_cells $cell
    lappend ::eco_cells [list $cell [eco_center $owner] [expr {[$owner getGroup] eq $sw_group}]]
    utl::info FLW 1012 "ECO: hold round $round, [eco_plain [$cell getName]] ahead of $endpoint"
  }
  eco_settle $added
  eco_route $out
  eco_extract $spef
}

set stream [open [file join $out eco_endpoints.txt] w]
puts $stream [join $endpoints \n]
close $stream
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  utl::info FLW 1011 [format "ECO: %-64s setup %7.3f ns  hold %7.3f ns" $endpoint \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# =============================================================================
# Results
# =============================================================================

write_db  [file join $out 6_final.odb]
write_def [file join $out 6_final.def]

# Netlist without physical-only cells
set physical {}
foreach lib [$::eco_db getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
        || ([llength [get_lib_cells -quiet */[$master getName]]] == 0 && [llength $signals] == 0)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog [file join $out 6_final.v] -remove_cells $physical
write_sdc [file join $out 6_final.sdc]
file copy -force $spef [file join $out 6_final.spef]

# Counts against the start
set added   [dict create]
set removed [dict create]
set moved   {}
set resized {}
set present [dict create]
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    dict incr added [expr {[eco_is_fill $inst] ? "fill" : [[$inst getMaster] getName]}]
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized [eco_plain $name]
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved [eco_plain $name]
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $present $name]} {
    dict incr removed [expr {[lindex $cell 3] ? [lindex $cell 0] : "logic"}]
  }
}
set logic_added 0
dict for {master count} $added {
  if {$master ne "fill"} {
    incr logic_added $count
  }
}
utl::info FLW 1021 "ECO: cells added: $logic_added logic ($added)"
utl::info FLW 1022 "ECO: cells removed: $removed"
utl::info FLW 1023 "ECO: cells moved: [llength $moved], cells resized: [llength $resized]"
utl::info FLW 1024 "ECO: nets routed again: [dict size $::eco_routed]"
if {[llength $moved] > 0 || [llength $resized] > 0 || [dict exists $removed logic]} {
  utl::error FLW 1025 "ECO: start cells changed: [lrange [concat $moved $resized] 0 9]"
}
