# -----------------------------------------------------------------------------
# func_off.sdc  Functional mode with the switched domain off
# -----------------------------------------------------------------------------

set dsync_mode func_off
source [file join [file dirname [info script]] dsync.sdc]

# clamp enable
set clamp_pass_register [get_pins {u_pwr.pass_q*/Q}]

# Domain off: the clamps are shut, so no path from the switched channels through them is timed.
set_case_analysis 0 $clamp_pass_register
