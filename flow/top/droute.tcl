# Top detailed routing, from the globally routed database
#
# In run top-03-route the first pass of the detailed router took about an hour at 10 threads and 25 GB, so it starts
# from the database of the global route stage rather than repeating that stage.

source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/6_groute.odb
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M2-M7

# route in detail
# Bound the passes, so that a route that does not converge still ends with a database whose violations can be read.
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"

check_supplies
check_macros
write_db $::env(BUILD_DIR)/6_route.odb
