upf_version 2.1
set_design_top hrt_top

# SUPPLY PORTS AND NETS
# The board switches VDD_SW, so the block has no power switch of its own.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# POWER DOMAINS
# Banks 4 to 7 and the far spine segment, which holds the switched clock gates and their
# enable registers, form the switched domain. Everything else,
# the clamps and their synchronizer included, stays on VDD.
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_bank_4 u_bank_5 u_bank_6 u_bank_7 u_seg_hi}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# SUPPLY STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst hrt_top_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst hrt_top_pst -state {ON ON GND}
add_pst_state upper_off -pst hrt_top_pst -state {ON OFF GND}

# CLAMPS
# Every output of the switched domain is forced to 0 on VDD while the synchronized
# clamp is asserted. The RTL instantiates these cells as u_clamp, an AND gate per bit
# whose second input is clamp_n, the inverse of the synchronizer u_clamp_sync.
# Outputs that stay inside the domain (bank to u_seg_hi, bank to bank in the scan
# chains) pass through the top's scope but need no clamp, so the strategy applies
# only where the receiving supply differs.
set_isolation iso_switched_outputs \
  -domain PD_SW \
  -applies_to outputs \
  -diff_supply_only TRUE \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -isolation_signal clamp_n \
  -isolation_sense low \
  -location parent

# No level shifters: both rails run at the same voltage.
set_level_shifter no_shift_switched -domain PD_SW -applies_to both -no_shift
