# Netlist of a placed or routed database

set db $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)
if {![file exists $db]} {
  puts "scan_sim_netlist: FAIL no database $db"
  exit 1
}

# write the netlist under a temporary name, so that a failed run leaves none
read_db $db
write_verilog $netlist.partial
file rename -force $netlist.partial $netlist
puts "scan_sim_netlist: PASS wrote $netlist from $db"
