# Tile static drop estimate at the typical corner

source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/5_place.odb
read_constraints $::env(TILE_SDC) func
set_parasitic_estimates
estimate_parasitics -placement

# assume every input and register output toggles on a fifth of the cycles
# No workload exists at this stage, so the activity is vectorless and the load is scaled by 1.25 below.
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_power > $reports/6_ir_power.rpt
report_power

# solve each supply fed at its M8 pins
set supply 0.7
set_pdnsim_net_voltage -net VDD_SW -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set worst 0.0
foreach net {VDD_SW VSS} {
  tee -variable said "analyze_power_grid -net $net -error_file $reports/6_ir_$net.rpt"
  if {![regexp {Worstcase IR drop:\s+([\d.eE+-]+) V} $said -> volts]} {
    error "no worst drop found for $net"
  }
  set pct [expr {100.0 * 1.25 * $volts / $supply}]
  puts [format "ir: %s drops %.2f mV, %.3f%% of %.2f V at 1.25 times the load" $net [expr {1e3 * $volts}] $pct $supply]
  set worst [expr {max($worst, $pct)}]
}
if {$worst > 0.8} { error [format "ir: %.3f%% is above the tile's 0.8%%" $worst] }
