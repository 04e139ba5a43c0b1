# Tile electrical repair, legal placement and timing

source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/4_gplace.odb
read_constraints $::env(TILE_SDC) func
set_parasitic_estimates
set_routing_layers -signal M2-M6 -clock M2-M6
estimate_parasitics -placement

# free the test controls for repair
# Case analysis makes scan_en and test_mode constants, which buffer_ports and repair_design then leave unbuffered on thousands of pins.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# buffer ports and repair slew, capacitance and fanout
# A fanout limit makes repair build the reset into a shallow tree, which a long slew-driven chain is not.
set_max_fanout 32 [current_design]
buffer_ports
repair_design

# repair setup before legalizing
# The synchronous reset reaches every flop from its port at half a period, so its tree needs sizing beyond slew repair.
repair_timing -setup -skip_pin_swap -max_iterations 2000
global_connect

# legalize, then time in func mode again
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# report timing at the slow corner
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_place_hold.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $tns $hold]
report_design_area
report_utilization

check_constraints
check_supplies
check_macros
write_db $::env(BUILD_DIR)/5_place.odb
write_verilog $::env(BUILD_DIR)/5_place.v

# estimate routing congestion without keeping the routes
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt

# draw the placed cells without the grid
# The picture needs Qt, which runs headless on its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/5_place.png
