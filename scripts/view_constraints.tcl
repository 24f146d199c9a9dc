# -----------------------------------------------------------------------------
# view_constraints.tcl  One mode's constraints written to stand alone
# -----------------------------------------------------------------------------

# layout at every corner
foreach file $::env(VIEW_LEF) { read_lef $file }
define_corners {*}[dict keys $::env(VIEW_LIBERTY)]
dict for {corner files} $::env(VIEW_LIBERTY) {
    foreach file $files { read_liberty -corner $corner $file }
}
read_def $::env(VIEW_DEF)
dict for {corner file} $::env(VIEW_SPEF) { read_spef -corner $corner $file }

# The project's constraints count the port budgets from the register nearest
# the mean clock arrival at every corner, which they find once the tree is
# built. The written file names that register and needs nothing else.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "SCRIPT FINISHED"
