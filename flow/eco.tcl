# -----------------------------------------------------------------------------
# eco.tcl  Setup ECO on the routed database
# -----------------------------------------------------------------------------

# The routed wires are extracted and read at each corner with sign-off's
# capacitance scaling. Nets are repaired for slew and capacitance with 20% in
# hand, and paths within 0.45 ns of zero by sizing and swapping cells. The nets of every new, changed or moved cell
# lose their wires and are routed again; the rest stays as routed.
source [file join [file dirname [info script]] set_rc.tcl]

set block       [ord::get_db_block]
set eco_margin  0.45
set load_margin 20

set spef [file join $::env(RESULTS_DIR) eco.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
dsync_read_corner_spef $spef
set before_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set before_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -cap_margin $load_margin -slew_margin $load_margin
repair_timing -setup -setup_margin $eco_margin -sequence {size swap} -skip_buffering -skip_gate_cloning
source [file join [file dirname [info script]] sw_buffers.tcl]
detailed_placement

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

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
dsync_read_corner_spef $spef
utl::info FLW 812 [format "ECO: worst setup slack %.3f ns before, %.3f ns after; worst hold slack %.3f ns before, %.3f ns after" \
  $before_setup [expr {[sta::worst_slack_cmd max] * 1e9}] $before_hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
