# -----------------------------------------------------------------------------
# view_parasitics.tcl  Nominal extraction and supply netlist for hand-off
# -----------------------------------------------------------------------------

# layout
foreach file $::env(VIEW_LEF) { read_lef $file }
read_def $::env(VIEW_DEF)

# nominal extraction
# The kit's rules hold one nominal model. The corner views scale its capacitance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)

# netlist with supply pins
# Fill, antenna and tap cells are left out, as in the flow's final netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals || [$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_NETLIST)
puts "SCRIPT FINISHED"
