# Test of the floorplan and scan check

set folder [expr {[info exists ::env(CHECK_TEST_DIR)] ? $::env(CHECK_TEST_DIR) : "build/check_floorplan_test"}]
set script [file normalize [file join [file dirname [info script]] check_floorplan.tcl]]
file mkdir $folder
set folder [file normalize $folder]
set kit $::env(FLOW_HOME)/platforms/asap7

# write two chains of three scan flops, one stage behind a buffer
set netlist [open $folder/small.v w]
puts $netlist {module small (clk, scan_en, d, q, scan_in, scan_out);
  input clk, scan_en;
  input [5:0] d;
  output [5:0] q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [5:0] qn;
  wire shifted;
  SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));
  BUFx2_ASAP7_75t_L u_shift (.A(qn[1]), .Y(shifted));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d[2]), .SE(scan_en), .SI(shifted), .QN(qn[2]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(clk), .D(d[3]), .SE(scan_en), .SI(scan_in[1]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L f5 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
  BUFx2_ASAP7_75t_L u_out0 (.A(qn[2]), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(qn[5]), .Y(scan_out[1]));
  INVx1_ASAP7_75t_L i0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_L i1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L i2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_L i3 (.A(qn[3]), .Y(q[3]));
  INVx1_ASAP7_75t_L i4 (.A(qn[4]), .Y(q[4]));
  INVx1_ASAP7_75t_L i5 (.A(qn[5]), .Y(q[5]));
endmodule}
close $netlist

# build it at 1.6:1 with every pin on the top edge
puts "test: building the good design"
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $folder/small.v
link_design small
initialize_floorplan -site asap7sc7p5t -die_area {0 0 16.0 10.0} -core_area {1.08 1.08 14.92 8.92}
source $kit/openRoad/make_tracks.tcl
set x 1.212
foreach port [get_ports *] {
  place_pin -pin_name [get_full_name $port] -layer M5 -location [list $x 10.0] -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + 0.48}]
}
global_placement -density 0.5
detailed_placement
write_db $folder/good.odb

proc run_check {odb {chains 2}} {
  set ::env(CHECK_ODB) $odb
  set ::env(CHECK_CHAINS) $chains
  set failed [catch {exec openroad -no_init -exit $::script 2>@1} said]
  return [list $failed $said]
}

set passed 0
set failed 0
proc expect {name ok} {
  if {$ok} {
    puts "ok: $name"
    incr ::passed
  } else {
    puts "NOT OK: $name"
    incr ::failed
  }
}

# the good design passes
lassign [run_check $folder/good.odb] status said
expect "good design passes" [expr {!$status && [string match "*all checks passed*" $said]}]
if {$status} { puts $said }

# each damaged copy fails on its own message
set cases {
  pin_moved_to_bottom {place_pin -pin_name {d[3]} -layer M5 -location {8.0 0.0} -pin_size {0.024 0.192} -force_to_die_boundary}
    {FAIL * signal pins on the top edge*}
  pin_on_M7 {place_pin -pin_name {q[1]} -layer M7 -location {9.5 10.0} -pin_size {0.032 0.192} -force_to_die_boundary}
    {FAIL * signal pins on the top edge*}
  outline_1p5 {[ord::get_db_block] setDieArea [odb::new_Rect 0 0 15000 10000]}
    {FAIL aspect 1.5000*}
  chain_unbalanced {
    set block [ord::get_db_block]
    [[$block findInst f3] findITerm SI] connect [$block findNet {qn[2]}]
    [[$block findInst u_out0] findITerm A] disconnect
    [[$block findInst u_out0] findITerm A] connect [$block findNet {qn[3]}]
    [[$block findInst f4] findITerm SI] connect [$block findNet {scan_in[1]}]
  }
    {FAIL chain lengths * differ by at most one*}
  flop_without_scan {odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] extra}
    {FAIL * without scan*}
  wire_on_M7 {
    set net [[ord::get_db_block] findNet {qn[0]}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
    $encoder addPoint 2000 2000
    $encoder addPoint 2000 6000
    $encoder end
  }
    {FAIL signal wires and guides*}
}
foreach {name edit message} $cases {
  set mutation [open $folder/$name.tcl w]
  puts $mutation "read_db $folder/good.odb\n$edit\nwrite_db $folder/$name.odb"
  close $mutation
  if {[catch {exec openroad -no_init -exit $folder/$name.tcl 2>@1} said]} {
    puts $said
    expect "$name: damaged copy written" 0
    continue
  }
  lassign [run_check $folder/$name.odb] status said
  set hit [lsearch -inline [split $said \n] $message]
  expect "$name fails: $hit" [expr {$status && $hit ne ""}]
}

# a utilization outside the band fails
set ::env(CHECK_UTIL_BAND) "70 80"
lassign [run_check $folder/good.odb] status said
unset ::env(CHECK_UTIL_BAND)
set hit [lsearch -inline [split $said \n] {FAIL utilization * within 70% to 80%}]
expect "utilization outside its band fails: $hit" [expr {$status && $hit ne ""}]

# a chain count the design does not have fails
lassign [run_check $folder/good.odb 3] status said
set hit [lsearch -inline [split $said \n] {FAIL 3 scan chains*}]
expect "three chains wanted fails: $hit" [expr {$status && $hit ne ""}]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
