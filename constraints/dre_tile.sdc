# dre_tile timing constraints

# Times are in ps and capacitances in fF, as in the ASAP7 Liberty.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} { error "dre_tile.sdc: unknown mode $mode" }

# clk: core clock in func, scan shift in shift
set period [dict get {func 888 shift 5000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Both are static. Holding them removes the other mode's paths: the scan muxes in func, the functional D inputs in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads of the top
set data_inputs [get_ports {in_* win_start tbl_* ts_* scan_in[*]}]
set data_outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $data_outputs

# port budgets, half a period on each side
# Inputs come from spine registers in the top and outputs go to top registers through the clamps, so the top keeps half of each period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# tile reset, a quarter of the period outside
# The synchronous reset fans out to every flop through a tree inside the tile, while the top drives it from one spine register
# per arm, so the tile keeps three quarters of the period.
set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
