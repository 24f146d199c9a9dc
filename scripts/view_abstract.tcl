# -----------------------------------------------------------------------------
# view_abstract.tcl  Pins of the block's LEF abstract
# -----------------------------------------------------------------------------

# The obstructions written here are replaced by lef_abstract, which follows
# the outline. The pins are kept with their antenna figures.
foreach file $::env(VIEW_LEF) { read_lef $file }
read_def $::env(VIEW_DEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
puts "SCRIPT FINISHED"
