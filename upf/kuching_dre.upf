# kuching_dre power intent

upf_version 2.1

# domains
# The top is always on. The eight tiles are on VDD_SW, which the board switches off chip.
create_power_domain PD_TOP -include_scope
create_power_domain PD_TILES -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# supplies, VSS shared and joined in metal
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_TILES
create_supply_net VSS -domain PD_TILES -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILES -primary_power_net VDD_SW -primary_ground_net VSS

# isolation of every tile output, scan outputs included
# The clamps are AND2x2 cells that the RTL places in each spine (dre_clamp). They sit in the parent on VDD and hold
# their outputs at 0 while clamp_enable, which is iso_n from the power sequencer or test_mode, is low.
set_isolation iso_tiles -domain PD_TILES -applies_to outputs -clamp_value 0 \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal clamp_enable -isolation_sense low -location parent
use_interface_cell iso_tiles_cells -strategy iso_tiles -domain PD_TILES -lib_cells {AND2x2_ASAP7_75t_R}

# supply states
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst kuching_dre_pst -supplies {VDD VDD_SW VSS}
add_pst_state running -pst kuching_dre_pst -state {ON ON GND}
add_pst_state tiles_off -pst kuching_dre_pst -state {ON OFF GND}
