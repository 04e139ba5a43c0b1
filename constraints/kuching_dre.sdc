# kuching_dre timing constraints

# Times are in ps and capacitances in fF, as in the ASAP7 Liberty.
# Mode flow is func with scan_en and test_mode left free, for hold repair after the clock tree to cover shift paths too.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func tiles_off shift flow}} { error "kuching_dre.sdc: unknown mode $mode" }

# clk and reg_clk
# In shift the tester pulses clk and reg_clk together, from one source at the shift rate, so the chain that passes from
# clk to reg_clk flip-flops through its lockup latch is timed on one edge of both.
if {$mode eq "shift"} {
  set core_period 5000
  set reg_period 5000
} else {
  set core_period 888
  set reg_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# derate the staging SRAMs twice as much
# The kit ships one timing view of fakeram_256x64, so it stands for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test controls
# Both are static. Holding them removes the other mode's paths: the scan muxes in the functional modes, the functional D
# inputs in shift. The kit's scan flip-flops (SDFHx1) have no condition on their SI setup and hold checks, so paths into
# SI stay timed in the functional modes as well.
if {$mode in {func tiles_off}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# tiles switched off
# The sequencer keeps every tile clock gate closed and the clamps shut while VDD_SW is off, so no tile pin launches or captures.
if {$mode eq "tiles_off"} {
  set_case_analysis 0 [get_pins {gen_tile_clock[*].u_clock_gate.u_icg/GCLK}]
  set_case_analysis 0 [get_pins {u_spine_*.gen_tile[*].u_clamp.gen_bit[*].u_and/B}]
}

# clock crossings of the register port
# reg_req and the acknowledge level pass two-flop synchronizers. The address, write flag and data are taken four clk edges
# (3,552 ps) after the first stage of u_request_sync samples reg_req, and may reach the port 2,000 ps after it. Each reg_clk
# to clk path is bounded to 3.5 clk periods with the input budget, which keeps half a period for the spread of clk arrival
# between the synchronizer and the capture flops. read_data is loaded on the clk edge that raises the acknowledge level and
# taken two reg_clk edges after the first stage of u_ack_sync can see that level (8,000 ps), so one reg_clk period bounds it
# with margin. The host holds the address and data until reg_ack, and read_data changes only in the next access, so
# neither crossing has a hold check.
if {$mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] [expr {3.5 * $core_period}]
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $reg_period
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

# asynchronous inputs
# rst_n, pwr_off_req and pwr_sw_good only feed two-flop synchronizers. Their arrival is bounded to one clk period, and they have no
# hold check because the first stage may go metastable whatever their timing.
set async_inputs [get_ports {rst_n pwr_off_req pwr_sw_good}]
set_max_delay -ignore_clock_latency -from $async_inputs $core_period
set_false_path -hold -from $async_inputs

# drivers and loads of the board
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
# Flat timing of both levels (scripts/flat_sta.tcl) names the reference pins that sign-off chose for the top alone: in
# the flat netlist the mean would count the tiles' registers, which the top alone leaves out as macro pins.
if {[info exists ::flat_port_references]} {
  set core_outside [list -clock [get_clocks clk] -reference_pin [get_pins [dict get $::flat_port_references clk]]]
  set reg_outside [list -clock [get_clocks reg_clk] -reference_pin [get_pins [dict get $::flat_port_references reg_clk]]]
}

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready pwr_off_ack pwr_tiles_ready}]
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# A zero delay on the asynchronous inputs gives their synchronizers a clocked check, and the bound above still governs.
set_input_delay {*}$core_outside 0 $async_inputs

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# register port inputs in shift
# The tester holds the register port steady while scan_en is high, and SE at 1 makes every scan flip-flop take SI, so
# nothing that these inputs launch into the clk flip-flops is captured. Their hold check is dropped, and their paths keep
# a bound of one shift period, as every path between the two clocks does in the functional modes.
if {$mode eq "shift"} {
  set_max_delay -ignore_clock_latency -from $reg_inputs $reg_period
  set_false_path -hold -from $reg_inputs
}

# scan ports, a quarter of the shift period outside in shift
# They matter only in shift mode, but are timed in every mode so that none leaves them unconstrained. The tester drives
# scan_in only in shift; in the other modes scan_en is 0, every SI pin that scan_in reaches is deselected, and nothing
# outside drives scan_in against the core clock. There scan_in keeps a check against the core clock with a nominal 5%
# outside, as scan_out does (below).
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_in_budget [expr {($mode eq "shift" ? 0.25 : 0.05) * $core_period}]
set_input_delay {*}$core_outside -max $scan_in_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs

# find the scan outputs that reg_clk launches in shift
# The reg_clk flip-flops form the last run of one chain, so the tester samples that chain's scan_out after a reg_clk edge.
set reg_scan_outputs {}
if {$mode eq "shift"} {
  foreach port $scan_outputs {
    set launch [get_fanin -to $port -startpoints_only -flat]
    set clocks [lsort -unique [lmap clock [concat {*}[lmap pin $launch { get_property $pin clocks }]] { get_name $clock }]]
    if {$clocks eq "reg_clk"} { lappend reg_scan_outputs $port }
  }
}
set core_scan_outputs [lmap port $scan_outputs { if {$port in $reg_scan_outputs} continue; set port }]
# The tester samples scan_out only in shift, against the 200 MHz shift clock, with a quarter of its period outside. In
# the functional modes nothing outside samples it: it keeps a check against the core clock with a nominal 5% outside.
# (A quarter of 888 ps outside there left 135 ps of setup on tile 3's chain end, which crosses the horizontal arm.)
set scan_out_budget [expr {($mode eq "shift" ? 0.25 : 0.05) * $core_period}]
set_output_delay {*}$core_outside -max $scan_out_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
if {[llength $reg_scan_outputs]} {
  set_output_delay {*}$reg_outside -max [expr {0.25 * $reg_period}] $reg_scan_outputs
  set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs
}

# test controls, free in the flow mode
if {$mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max [expr {0.25 * $core_period}] $test_inputs
  set_input_delay {*}$core_outside -min 0 $test_inputs
}
