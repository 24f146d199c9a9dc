# -----------------------------------------------------------------------------
# dsync.sdc  Clocks, port budgets and exceptions for every mode
# -----------------------------------------------------------------------------

# The mode file that sources this one sets dsync_mode: func, func_off, shift or flow.
# The flow mode is func with scan_en left free, so that the router's repair also
# sees the scan shift paths.
if {![info exists dsync_mode] || $dsync_mode ni {func func_off shift flow}} {
    error "dsync.sdc: set dsync_mode to func, func_off, shift or flow before sourcing"
}
set shift_mode [expr {$dsync_mode eq "shift"}]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# clk_core
set core_period [expr {$shift_mode ? 40.0 : 6.451}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {$shift_mode ? 1.2 : 0.194}] [get_clocks clk_core]
set_clock_uncertainty -hold  0.05                               [get_clocks clk_core]

# clk_ring
set ring_period 40.0
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 1.2  [get_clocks clk_ring]
set_clock_uncertainty -hold  0.05 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------

# test_mode and scan_en are quasi-static: they change only between modes, with the clocks stopped.
if {$dsync_mode in {func func_off}} {
    # functional modes: no scan, resets through their synchronizers, clamps follow sw_iso
    set_case_analysis 0 [get_ports test_mode]
    # functional modes: scan multiplexers select the functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
} elseif {$dsync_mode eq "flow"} {
    # flow: every functional mode holds test_mode at 0 and sign-off judges shift timing in its own
    # mode; scan_en stays free so that the shift paths still get hold repair
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift_mode} {
    # shift: internal resets follow their pins and the clamps are open
    set_case_analysis 1 [get_ports test_mode]
    # shift: scan multiplexers select the chain and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# -----------------------------------------------------------------------------
# Payload interface (clk_core)
# -----------------------------------------------------------------------------

set payload_inputs [get_ports {pl_valid pl_fp pl_chan[*] pl_data[*] pl_jc[*]}]
set_input_delay {*}$core_outside -max [expr {$shift_mode ? 0.4 * $core_period : 2.6}] $payload_inputs
set_input_delay {*}$core_outside -min 0.0                                            $payload_inputs

# -----------------------------------------------------------------------------
# Serializer interface (clk_core)
# -----------------------------------------------------------------------------

set serializer_outputs [get_ports {ser_valid[*] ser_data[*] ser_freq[*]}]
set_output_delay {*}$core_outside -max [expr {$shift_mode ? 0.4 * $core_period : 3.2}] $serializer_outputs
set_output_delay {*}$core_outside -min 0.0                                            $serializer_outputs

# -----------------------------------------------------------------------------
# Register ring (clk_ring)
# -----------------------------------------------------------------------------

set ring_budget   [expr {$shift_mode ? 0.4 * $ring_period : 18.0}]
set ring_inputs   [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs  [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0          $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0          $ring_outputs

# -----------------------------------------------------------------------------
# Scan and test ports
# -----------------------------------------------------------------------------

# The stitching step reads the same count: the lowest indices carry the clk_ring chains.
source [file join [file dirname [info script]] scan_ports.tcl]
set ring_scan_in  {}
set ring_scan_out {}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    if {$chain < $scan_ring_chains} {
        lappend ring_scan_in  "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay  {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_in]
set_input_delay  {*}$ring_outside -min 0.0                         [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0                         [get_ports $ring_scan_out]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0                         [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0                         [get_ports $core_scan_out]

set test_inputs [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay  {*}$core_outside -min 0.0                         $test_inputs

# In the flow scan_en is free and reaches the registers of both clocks, so it is
# timed against each: against clk_ring as well, and each clock's arrival only at
# its own registers.
if {$dsync_mode eq "flow"} {
    set scan_enable [get_ports scan_en]
    set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] -add_delay $scan_enable
    set_input_delay {*}$ring_outside -min 0.0                         -add_delay $scan_enable
    # scan_en is quasi-static: its clk_core arrival is not a crossing into the clk_ring registers
    set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_ring]
    # nor its clk_ring arrival a crossing into the clk_core registers and clock gates
    set_false_path -from [get_clocks clk_ring] -through $scan_enable -to [get_clocks clk_core]
    # Every clock gate's test enable is scan_en, which func holds at 0 and shift at 1, so no
    # sign-off mode times it. Its setup to the gates, early on the clock tree, is left out
    # here so that repair does not chase it.
    set gate_test_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
                          -filter "lib_pin_name == SCE"]
    if {[llength $gate_test_pins] > 0} {
        set_false_path -setup -from $scan_enable -to $gate_test_pins
    }
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set reset_inputs [get_ports {rst_core_n rst_ring_n}]
if {$shift_mode} {
    # In test mode each reset pin reaches every register's reset through the synchronizers'
    # bypass. No single core period covers that tree, so in shift the pins take the port
    # budget, against both clocks since both clocks' registers hear each pin.
    set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}]           $reset_inputs
    set_input_delay {*}$core_outside -min 0.0                                   $reset_inputs
    set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] -add_delay $reset_inputs
    set_input_delay {*}$ring_outside -min 0.0                         -add_delay $reset_inputs
} else {
    # Both reset pins are asynchronous and reach only their synchronizers.
    set_max_delay 6.4 -ignore_clock_latency -from $reset_inputs
    # asynchronous reset pins: removal is met by the synchronizers, not by the pin's timing
    set_false_path -hold -from $reset_inputs
}

# -----------------------------------------------------------------------------
# Crossings between clk_core and clk_ring
# -----------------------------------------------------------------------------

if {$shift_mode} {
    # In shift the tester pulses both clock pins with one 40 ns waveform, so setup is timed
    # across them. Hold across them is not: the scan multiplexers leave the crossing data
    # unselected and the resets are held, and each register keeps its own clock's hold check.
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
    # shift, clk_core into clk_ring: unselected crossing data and held resets, as above
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
} else {
    # Writes cross as held address and data qualified by a synchronized toggle; the bound keeps
    # the held bits settled within one core period of the toggle.
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
    # held data and toggle into clk_core: hold has no meaning between unrelated clocks
    set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

    # The snapshot and the acknowledge toggle cross back the same way.
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
    # snapshot and toggle into clk_ring: hold has no meaning between unrelated clocks
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
}
