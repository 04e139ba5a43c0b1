# Tile power grid on VDD_SW and VSS

source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/2_floorplan.odb

# connect cell supplies to the switched rail
add_global_connection -net VDD_SW -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# rails on M1 and M2, straps on M5 to M8, pins on M8
define_pdn_grid -name tile -voltage_domains CORE -pins M8
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# keep M5 and M7 straps close, to hold the drop in the thin M1 and M2 rails
# At the kit's 5.4 um pitch the grid dropped 2.3% of the supply. Tile signals leave most of M5 free.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid tile -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# space the V6 and V7 cuts to the deck's 45 nm
# pdngen packs V6 cuts at the LEF's 34 nm, which the DRC deck rejects. V7 takes the same pitch.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.078 0.078}
pdngen

check_supplies
check_power_grid -net VDD_SW
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/3_pdn.odb
