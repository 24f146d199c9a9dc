# -----------------------------------------------------------------------------
# pre_cts.tcl  Corner wire values and power domains, then the clk_core trunk
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_setup.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
