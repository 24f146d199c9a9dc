# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of dsync at the slow corner
# -----------------------------------------------------------------------------

# Settings come from tools.mk through the environment.
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT SYNTH_THREADS PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
}
set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib
set lef_dir $::env(PLATFORM_DIR)/lef
set macro   RM_IHPSG13_1P_256x64_c2_bm_bist

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/${macro}_slow_1p08V_125C.lib

# The technology LEF gives real wire loads in place of the library's wire load model.
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/$macro.lef

# Clock gates and latches only where the RTL places them, no scan flops before scan
# insertion, no delay cells (they are for hold repair), no three-state or probe cells.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dl*
    sg13g2_sdf*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_dfrbp_2
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Registers keep their names and values, so that the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays a group of its own for the counts, while logic is optimised across borders.
set_keep_hierarchy -all -across

# Both resets are asserted at start-up.
set_reset_inputs {rst_core_n rst_ring_n}

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Cells that the RTL places (clock gates, clamps, SRAMs) stay as placed.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_* || ref_name =~ RM_IHPSG13_*}]

synthesize -stages $out/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_results                          > $out/results.txt
report_estimate -path_count 4           > $out/estimate.txt
report_checks -path_count 40            > $out/paths.txt
report_cell_usage                       > $out/cells_by_module.txt
report_cell_usage -flat                 > $out/cells.txt
report_check_types                      > $out/design_rules.txt
report_self_check                       > $out/self_check.txt
write_register_record -flat             $out/registers.tsv
write_netlist -flat -paths              $out/$top.v
