# -----------------------------------------------------------------------------
# view_timing.tcl  Liberty view of the block at one corner
# -----------------------------------------------------------------------------

# layout at one corner
foreach file $::env(VIEW_LEF) { read_lef $file }
foreach file $::env(VIEW_LIBERTY) { read_liberty $file }
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The constraints are the mode's SDC view without its port drivers, so that no
# driver's delay enters the arcs. The clock tree is inside the model.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dsync $::env(VIEW_OUT)
puts "SCRIPT FINISHED"
