# POWER DOMAINS
create_power_domain PD_AO -elements {.}
create_power_domain PD_RC -elements {u_ctrl/u_rc_engine}

# SUPPLY PORTS AND NETS
# VDD_RC is switched off the die by the chip's power manager, so the block has no power switch.
create_supply_port VDD
create_supply_port VDD_RC
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_RC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RC -ports VDD_RC
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AO -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_RC -primary_power_net VDD_RC -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.7}
add_port_state VDD_RC -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst ptu_states -supplies {VDD VDD_RC VSS}
add_pst_state both_on -pst ptu_states -state {ON ON GND}
add_pst_state rc_off -pst ptu_states -state {ON OFF GND}

# ISOLATION OF THE RC OUTPUTS
# The clamps are AND cells of the kit in the always-on parent, since the library has no isolation
# cells. They hold 0 while clamp_open_q is low; test_mode also opens them, for scan shift.
set_isolation iso_rc_outputs -domain PD_RC -applies_to outputs \
  -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_ctrl/u_rc_ctrl/clamp_open_q -isolation_sense low \
  -location parent
