# -----------------------------------------------------------------------------
# pre_cts.tcl  Repair set-up and spare cells before the clock tree
# -----------------------------------------------------------------------------

# Clock gates beside their registers
source [file join [file dirname [info script]] gate_place.tcl]
set gates_moved [gate_place_repair]

source [file join [file dirname [info script]] repair_setup.tcl]
if {$gates_moved > 0} {
  detailed_placement
}

source [file join [file dirname [info script]] spares.tcl]
dsync_place_spares
