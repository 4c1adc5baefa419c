upf_version 2.1

# supplies, VSS shared
create_supply_port VDD
create_supply_port VDD_PF
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PF
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PF -ports VDD_PF
connect_supply_net VSS -ports VSS
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_PF -function {power VDD_PF} -function {ground VSS}

# power domains
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_PF -elements {u_pf} -supply {primary SS_PF}

# supply states, both rails at 0.7 V
add_power_state SS_AON \
  -state ON {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}}
add_power_state SS_PF \
  -state ON {-supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}

# VDD_PF is switched off the die by the board's power manager, which may turn it off
# only while pm_sleep_ack is high and restores it before dropping pm_sleep_req
add_power_state PD_TOP \
  -state ON {-logic_expr {SS_AON == ON}}
add_power_state PD_PF \
  -state RUN {-logic_expr {SS_PF == ON && SS_AON == ON}} \
  -state SLEEP {-logic_expr {SS_PF == OFF && SS_AON == ON && pm_sleep_ack == 1}}

# Outputs of u_pf are clamped to 0 on the always-on side while clamp_open is low. The RTL
# already holds these clamps as AND gates in u_clamp, so no isolation cell is inserted.
set_isolation pf_outputs -domain PD_PF -applies_to outputs \
  -isolation_supply SS_AON -location parent \
  -isolation_signal clamp_open -isolation_sense low -clamp_value 0

# inputs of u_pf come from the always-on side and need no clamp
set_isolation pf_inputs -domain PD_PF -applies_to inputs -no_isolation

# equal rail voltages
set_level_shifter pf_no_shift -domain PD_PF -no_shift
