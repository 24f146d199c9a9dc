# -----------------------------------------------------------------------------
# repair_setup.tcl  Corner wire values and power domains before repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] sw_buffers.tcl]
