# -----------------------------------------------------------------------------
# pre_cts.tcl  Repair set-up, spare cells and gated clock branches
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_setup.tcl]

source [file join [file dirname [info script]] spares.tcl]
dsync_place_spares

source [file join [file dirname [info script]] gated_branches.tcl]
