# -----------------------------------------------------------------------------
# pre_cts.tcl  Repair set-up and spare cells before the clock tree
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair_setup.tcl]

source [file join [file dirname [info script]] spares.tcl]
dsync_place_spares
