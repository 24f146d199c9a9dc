# -----------------------------------------------------------------------------
# eco_timing.tcl  Slack of a finished layout at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, clock latencies mix the corners.
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_DB)

# The flow's SDC names the slow library in its drivers; the cell name alone
# finds the corner's own.
file mkdir $::env(ECO_TIMING_WORK)
set stream [open $::env(ECO_TIMING_SDC)]
set constraints [regsub -all -line {^(set_driving_cell) -library \S+ } [read $stream] {\1 }]
close $stream
set sdc [file join $::env(ECO_TIMING_WORK) [file tail $::env(ECO_TIMING_SDC)]]
set stream [open $sdc w]
puts -nonewline $stream $constraints
close $stream
read_sdc $sdc

# The nominal extraction with the corner's capacitance scaling
set corner $::env(ECO_TIMING_CORNER)
set scale  $::env(ECO_TIMING_SCALE)
set stream [open $::env(ECO_TIMING_SPEF)]
set text   [read $stream]
close $stream
if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text] != 1} {
  utl::error FLW 1031 "ECO timing: no '*C_UNIT 1 PF' line in $::env(ECO_TIMING_SPEF)"
}
set scaled [file join $::env(ECO_TIMING_WORK) [file rootname [file tail $::env(ECO_TIMING_SPEF)]]_$corner.spef]
set stream [open $scaled w]
puts -nonewline $stream $text
close $stream
read_spef $scaled
file delete $scaled

puts [format "figure %s worst_setup %.3f" $corner [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "figure %s worst_hold %.3f" $corner [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts [format "figure %s setup_tns %.3f" $corner [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "figure %s hold_tns %.3f" $corner [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# Endpoints that the ECO touched, where they exist in this layout
if {[info exists ::env(ECO_TIMING_ENDPOINTS)]} {
  set stream [open $::env(ECO_TIMING_ENDPOINTS)]
  set endpoints [split [string trim [read $stream]] \n]
  close $stream
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      puts [format "endpoint %s %-64s absent" $corner $endpoint]
      continue
    }
    puts [format "endpoint %s %-64s setup %7.3f hold %7.3f" $corner $endpoint \
      [expr {[get_property $pin slack_max]}] [expr {[get_property $pin slack_min]}]]
  }
}
