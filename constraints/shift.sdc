# -----------------------------------------------------------------------------
# shift.sdc  Scan shift mode, both clocks at 40 ns
# -----------------------------------------------------------------------------

set dsync_mode shift
source [file join [file dirname [info script]] dsync.sdc]
