# -----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# -----------------------------------------------------------------------------

# The routed wires are extracted with sign-off's cut resistances and read at
# each corner with its capacitance scaling. Nets are repaired for slew and
# capacitance with 20% in hand, paths within 0.45 ns of zero by sizing and
# swapping cells, and hold by buffers. The nets of every new, changed or moved cell lose their wires
# and are routed again; the rest stays as routed.
source [file join [file dirname [info script]] set_rc.tcl]

set block       [ord::get_db_block]
set eco_margin  0.45
set load_margin 20
set hold_margin 0.08

set spef [file join $::env(RESULTS_DIR) eco.spef]
dsync_extract $spef
set before_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set before_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Late branches up the tree, on the routed wires. The bounds are this timer's,
# which counts the 5% derate: 0.35 ns for port registers and 1.0 ns for the
# others, against the sign-off's 0.5 and 1.2 ns of the functional and shift
# modes.
source [file join [file dirname [info script]] clock_lift.tcl]
set clock_lift_bounds {0.37 1.05 1.05}
clock_lift_repair {*}$clock_lift_bounds

source [file join [file dirname [info script]] clock_slew.tcl]
clock_slew_repair
# Only the first cell behind each gate is resized on the routed wires: all
# levels there took the clock-pin slew to 250 ps at the slow corner (L71).
source [file join [file dirname [info script]] gate_loads.tcl]
set ::gate_loads_deep 0
gate_loads_repair

# Sign-off reads the port registers' spread with its 5% derates, 0.2 ns wider
# than the routed extraction alone on the ingress registers of layout L33, so
# the late ones are taken in from 0.12 ns after the mean, and those still
# 0.30 ns after it are taken up their clock path.
source [file join [file dirname [info script]] port_latency.tcl]
port_latency_repair 0.12 {} 0.30
port_latency_unpad 0.30 0.25
source $::env(DSYNC_FLOW_SDC)
repair_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup -setup_margin $eco_margin -sequence {size swap} -skip_buffering -skip_gate_cloning

# Slack above the margin goes to power: cells on paths with room are sized
# down. On layout L84 this sized 3,994 cells down and 448 up, and the
# sign-off's power fell from 116.68 to 116.30 mW (run record r19).
repair_timing -recover_power 100 -setup_margin $eco_margin

# Hold is repaired to 0.08 ns by this timer, and paths whose setup the hold
# cells took are sized again (layout L66 ended its ECO with a 0.40 ns hold
# buffer on the worst setup path). Sign-off read hold at the fast
# corner 0.02 ns below it on layout L31 and 0.05 ns below on L34, on paths
# where the tree spent skew between neighbouring leaves. A margin of 0.13 ns
# (L36) added buffers worth 0.3% of the L and still ended at 0.08 ns.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $eco_margin -sequence {size swap} -skip_buffering -skip_gate_cloning
set ::dsync_guest_reach 0
source [file join [file dirname [info script]] sw_buffers.tcl]

# Cells that kept their master and place are locked while new and resized
# cells are legalized. On layout L34, legalizing the hold buffers had moved
# about 2,000 neighbours, among them clock leaf buffers whose nets were then
# routed longer, and four clock pins went over the slew limit.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed cells and their nets
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# and the clock nets that lifted port registers and branches left or joined
foreach net [concat $::port_latency_left_nets $::clock_lift_nets] {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 811 "ECO: $changed cells sized or moved, [dict size $nets] nets routed again"

if {$changed > 0} {
  detailed_route {*}$::all_args
}

dsync_extract $spef

# Clock-pin slew at the slow corner, about 1.65 times sign-off's typical figure
proc eco_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set clock_slew [eco_clock_slew]
utl::info FLW 813 [format "ECO: worst clock-pin slew %.0f ps at the slow corner, setup %.3f ns, hold %.3f ns" \
  [expr {$clock_slew * 1e3}] [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
# Rerouting took hold back from 0.08 to about 0.03 ns on layout L55, below
# the goal of 0.05 ns, and left leaf clock nets at up to 231 ps at the slow
# corner on layout L58, where sign-off read 154.8 ps at the typical corner
# against its limit of 150 ps. A second round sets those leaf drivers
# stronger on the extracted wires, sizes paths below the setup goal of
# 0.30 ns, repairs hold with the same margin (keeping setup), and routes its
# nets again.
if {[sta::worst_slack_cmd min] * 1e9 < 0.05 || [sta::worst_slack_cmd max] * 1e9 < 0.30
    || $clock_slew > $::clock_slew_limit} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  clock_slew_repair
  gate_loads_repair
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $eco_margin -sequence {size swap} -skip_buffering -skip_gate_cloning
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set second 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr second
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  utl::info FLW 814 "ECO: second hold round, $second cells added or moved, [dict size $nets] nets routed again"
  if {$second > 0} {
    detailed_route {*}$::all_args
  }
  dsync_extract $spef
  utl::info FLW 815 [format "ECO: worst clock-pin slew %.0f ps at the slow corner after the second round, setup %.3f ns, hold %.3f ns" \
    [expr {[eco_clock_slew] * 1e3}] [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

utl::info FLW 812 [format "ECO: worst setup slack %.3f ns before, %.3f ns after; worst hold slack %.3f ns before, %.3f ns after" \
  $before_setup [expr {[sta::worst_slack_cmd max] * 1e9}] $before_hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
