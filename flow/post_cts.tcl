# -----------------------------------------------------------------------------
# post_cts.tcl  Port budgets from the built tree, then timing repair
# -----------------------------------------------------------------------------

# Long clock wires
source [file join [file dirname [info script]] clock_drivers.tcl]

# The constraints place port delays at the registers' mean clock arrival, which
# exists only once the tree is built, so they are read again before repair.
set ::clock_tree_built 1
source $::env(DSYNC_FLOW_SDC)
estimate_parasitics -placement

# No late flop at the head of a chain
source [file join [file dirname [info script]] scan_heads.tcl]
scan_heads_repair $::env(RESULTS_DIR)/scan_chains.txt

# Chains in the order of the clock tree
source [file join [file dirname [info script]] scan_order.tcl]
scan_order_repair $::env(RESULTS_DIR)/scan_chains.txt

# Slow clock edges
source [file join [file dirname [info script]] clock_slew.tcl]
clock_slew_repair {estimate_parasitics -placement}

# Cells behind the clock gates
source [file join [file dirname [info script]] gate_loads.tcl]
gate_loads_repair
estimate_parasitics -placement

# Late port registers, then the port budgets again from the new mean
source [file join [file dirname [info script]] port_latency.tcl]
port_latency_repair 0.25 {estimate_parasitics -placement}
if {[port_latency_unpad 0.25 0.25] > 0} {
  estimate_parasitics -placement
}

# SRAM clock pins ahead of the registers
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_lead 0.5
estimate_parasitics -placement
source $::env(DSYNC_FLOW_SDC)
estimate_parasitics -placement

# Reset trees
source [file join [file dirname [info script]] reset_tree.tcl]
estimate_parasitics -placement
repair_design_helper

repair_timing_helper

detailed_placement
check_placement -verbose
