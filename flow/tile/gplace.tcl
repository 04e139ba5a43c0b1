# Tile global placement and scan stitch

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_checkpoint $::env(BUILD_DIR)/3_pdn.odb
read_constraints $::env(TILE_SDC) func
set_parasitic_estimates
set_routing_layers -signal M2-M6 -clock M2-M6

# place for timing, a little above the present utilization
set utilization [report_utilization]
set density [expr {min(0.85, $utilization / 100.0 + 0.10)}]
global_placement -timing_driven -density $density

# connect the buffers that timing-driven placement kept
global_connect

# stitch the chains by location
set chains [package_param $::env(TILE_PACKAGE) TILE_SCAN_CHAINS]
scan_stitch $chains scan_in scan_out

check_constraints
check_supplies
check_macros
write_db $::env(BUILD_DIR)/4_gplace.odb
