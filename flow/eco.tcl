# -----------------------------------------------------------------------------
# eco.tcl  Setup ECO on the routed database
# -----------------------------------------------------------------------------

# Sign-off's extraction read setup slack up to 0.16 ns below the flow's own in
# layouts L17 and L18, where one endpoint missed by 0.011 ns. Once routed,
# paths within 0.2 ns of zero are repaired by sizing and swapping cells alone.
# The nets of every changed or moved cell lose their wires and are routed
# again; the rest of the layout stays as routed.
set block      [ord::get_db_block]
set eco_margin 0.2

set spef [file join $::env(RESULTS_DIR) eco.spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set before_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set before_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]

# Cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin $eco_margin -sequence {size swap} -skip_buffering -skip_gate_cloning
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
utl::info FLW 801 "ECO: $changed cells sized or moved, [dict size $nets] nets routed again"

if {$changed > 0} {
  detailed_route {*}$::all_args
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
utl::info FLW 802 [format "ECO: worst setup slack %.3f ns before, %.3f ns after; worst hold slack %.3f ns before, %.3f ns after" \
  $before_setup [expr {[sta::worst_slack_cmd max] * 1e9}] $before_hold [expr {[sta::worst_slack_cmd min] * 1e9}]]
