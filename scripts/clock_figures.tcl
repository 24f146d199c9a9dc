# -----------------------------------------------------------------------------
# clock_figures.tcl  Clock tree figures of a saved layout stage at one corner
# -----------------------------------------------------------------------------

# Reads one stage's database with one corner's Liberty, the flow's constraints
# with the tree taken as built, and the corner's wire values as the flow sets
# them (capacitance times 1.12 at the slow corner and 0.88 at the fast one).
# Parasitics are the placement estimate, the global-route estimate where
# CF_PARASITICS is global_routing, or a corner's extraction where it is spef.
# Prints one line per figure, "name value".
# These are flow figures for judging a clock structure, not sign-off figures.
#
#   CF_DB          stage database
#   CF_CORNER      slow, typ or fast
#   CF_LIBS        Liberty files of that corner
#   CF_SDC         the flow's constraints
#   CF_PARASITICS  placement, global_routing, or spef to read CF_SPEF
#   CF_SPEF        the corner's extracted parasitics, for spef
#   PLATFORM_DIR   the platform, for its layer and wire values

set corner $::env(CF_CORNER)
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

foreach lib $::env(CF_LIBS) { read_liberty $lib }
read_db $::env(CF_DB)
set ::clock_tree_built 1
read_sdc $::env(CF_SDC)

# The platform's wire values with the corner's capacitance
set rc_file [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set rc_commands 0
foreach line [split [read $rc_file] \n] {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*\S)\s*$} $line -> command arguments]} {
    continue
  }
  set scaled {}
  set next_is_cap 0
  foreach word $arguments {
    if {$next_is_cap} { set word [expr {$word * $scale}] }
    set next_is_cap [expr {$word eq "-capacitance"}]
    lappend scaled $word
  }
  $command {*}$scaled
  incr rc_commands
}
close $rc_file
if {$rc_commands < 8} {
  error "clock_figures: only $rc_commands layer and wire commands in the platform's RC settings"
}

if {$::env(CF_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$::env(CF_PARASITICS) eq "spef"} {
  # an extraction of the corner, as the sign-off writes it
  read_spef $::env(CF_SPEF)
} else {
  estimate_parasitics -placement
}

proc figure {name value} { puts [format "figure %-28s %s" $name $value] }

# Registers of clk_core and their clock arrival, midway between early and late
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return {}
  }
  expr {($late + $early) / 2.0}
}

set clock [get_clocks clk_core]
set arrivals [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set value [arrival $pin]
  if {$value eq {}} {
    error "clock_figures: no arrival at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name [$pin instance]] $value
}
set values [dict values $arrivals]
if {[llength $values] < 1000} {
  error "clock_figures: only [llength $values] clk_core registers found"
}
set mean 0.0
foreach v $values { set mean [expr {$mean + $v}] }
set mean [expr {$mean / [llength $values]}]
figure clk_core_registers [llength $values]
figure insertion_mean_ns [format %.3f $mean]
figure insertion_min_ns [format %.3f [tcl::mathfunc::min {*}$values]]
figure insertion_max_ns [format %.3f [tcl::mathfunc::max {*}$values]]

# Port registers: behind the payload inputs and ahead of the serializer outputs
set ports {}
foreach cell [get_fanout -from [get_ports {pl_*}] -endpoints_only -only_cells] { lappend ports [get_full_name $cell] }
foreach cell [get_fanin -to [get_ports {ser_*}] -startpoints_only -only_cells] { lappend ports [get_full_name $cell] }
set ports [lsort -unique $ports]
set port_values {}
set worst 0.0
set worst_name {}
foreach name $ports {
  if {![dict exists $arrivals $name]} { continue }
  set value [dict get $arrivals $name]
  lappend port_values $value
  if {abs($value - $mean) > $worst} {
    set worst [expr {abs($value - $mean)}]
    set worst_name $name
  }
}
if {[llength $port_values] < 100} {
  error "clock_figures: only [llength $port_values] port registers found"
}
set port_mean 0.0
foreach v $port_values { set port_mean [expr {$port_mean + $v}] }
set port_mean [expr {$port_mean / [llength $port_values]}]
set own_worst 0.0
foreach v $port_values { set own_worst [expr {max($own_worst, abs($v - $port_mean))}] }
figure port_registers [llength $port_values]
figure port_mean_ns [format %.3f $port_mean]
figure port_range_ns [format "%.3f to %.3f" [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
figure port_from_mean_ns [format "%.3f (%s)" $worst $worst_name]
figure port_from_own_mean_ns [format %.3f $own_worst]

# Clock-pin slew, largest at a register of either clock
set slew 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [get_property $pin slew_max]
  if {[string is double -strict $value]} { set slew [expr {max($slew, $value)}] }
}
figure clock_pin_slew_ps [format %.1f [expr {$slew * 1000.0}]]

# Slack: setup at the slow corner, hold at the fast one matter; both are printed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 1

# Clock network cells, hold buffers, clock power
set block [ord::get_db_block]
set clock_cells 0
set clock_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(clkbuf|clkinv|clkload|clock_trunk|clock_sram|delaybuf)} $name]} {
    incr clock_cells
    set clock_area [expr {$clock_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  if {[regexp {^hold[0-9]+} $name]} { incr hold_cells }
}
figure clock_cells $clock_cells
figure clock_cell_area_um2 [format %.0f $clock_area]
figure hold_buffers $hold_cells
# Clock power with the timer's default activity: the Clock row of this report
report_power
