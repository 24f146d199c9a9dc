# -----------------------------------------------------------------------------
# pre_cts.tcl  Corner wire values, then the gated clock branches
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_setup.tcl]
source [file join [file dirname [info script]] gated_branches.tcl]
