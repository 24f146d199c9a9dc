# -----------------------------------------------------------------------------
# flow.sdc  Layout constraints, scan enable left free
# -----------------------------------------------------------------------------

set dsync_mode flow
source [file join [file dirname [info script]] dsync.sdc]
