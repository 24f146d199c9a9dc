# -----------------------------------------------------------------------------
# func.sdc  Functional mode with the switched domain on
# -----------------------------------------------------------------------------

set dsync_mode func
source [file join [file dirname [info script]] dsync.sdc]
