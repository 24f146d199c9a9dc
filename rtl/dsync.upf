# -----------------------------------------------------------------------------
# dsync.upf  Power intent, always-on block and switched channels
# -----------------------------------------------------------------------------
upf_version 2.1
set_scope .

# Power domains
# The switched channels at NUM_CHAN = 5 are channels 3 and 4, each with its four SRAMs
create_power_domain PD_AON -include_scope
create_power_domain PD_SW  -elements {gen_chan[3].u_chan gen_chan[4].u_chan}

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net  VDD
create_supply_net  VDD_SW
create_supply_net  VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

create_supply_set  SS_AON -function {power VDD}    -function {ground VSS}
create_supply_set  SS_SW  -function {power VDD_SW} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_SW  -handle PD_SW.primary

# Supply states
add_port_state VDD    -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

# Power states
create_pst dsync_pst -supplies      {VDD VDD_SW VSS}
add_pst_state ALL_ON -pst dsync_pst -state {ON  ON  GND}
add_pst_state SW_OFF -pst dsync_pst -state {ON  OFF GND}

# Isolation
# The library has no isolation cells, so the RTL instantiates the clamps. Every PD_SW output passes a
# dsync_clamp in the top (gen_out[c].g_clamp.u_clamp, one sg13g2_and2_1 per bit on VDD, and from
# release 1.2 gen_out[c].g_clamp.u_clamp_lost for STATUS[5]). Each switched channel has its own
# enable, u_pwr/clamp_pass[c], low while sw_iso is set. No cell is to be inserted.
set_isolation ISO_SW3 -domain PD_SW \
  -elements {gen_chan[3].u_chan} \
  -applies_to outputs \
  -isolation_supply_set SS_AON \
  -isolation_signal u_pwr/clamp_pass[3] \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent

set_isolation ISO_SW4 -domain PD_SW \
  -elements {gen_chan[4].u_chan} \
  -applies_to outputs \
  -isolation_supply_set SS_AON \
  -isolation_signal u_pwr/clamp_pass[4] \
  -isolation_sense low \
  -clamp_value 0 \
  -location parent
