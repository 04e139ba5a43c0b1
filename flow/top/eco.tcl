# Top timing ECO on the routed database
# Round 1 (ECO_ROUND unset or 1) reads the grid ECO's database and writes 6_eco; round 2 reads round 1's database and
# its extraction and writes 6_eco2; round 3 reads round 2's and writes 6_eco3, with round 2's generic repairs and none of
# its named edits.

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  lassign {6_grid 6_route.spef 6_eco 6_route_drc.rpt} eco_from eco_spef eco_out drc_in
} elseif {$round == 2} {
  lassign {6_eco 6_eco.spef 6_eco2 6_eco_drc.rpt} eco_from eco_spef eco_out drc_in
} elseif {$round == 3} {
  lassign {6_eco2 6_eco2.spef 6_eco3 6_eco2_drc.rpt} eco_from eco_spef eco_out drc_in
} else {
  error "eco: ECO_ROUND $round is not 1, 2 or 3"
}
# ECO_RESUME=route starts from the legalized checkpoint that the same round wrote before detailed routing, and routes
# and times it only (the round's repairs are in that checkpoint). A route lost with its session is then redone without
# the repairs: round 2's fourth run reached 1 router marker after 3 h 10 min of routing and died with its session.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "route"}]
set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/clamps.tcl
source $::env(FLOW_DIR)/top/eco_hold_buffers.tcl
source $::env(FLOW_DIR)/top/eco_common.tcl
open_checkpoint $::env(BUILD_DIR)/[expr {$resume ? "${eco_out}_placed" : $eco_from}].odb
set views $::env(VIEWS_DIR)
set ram_lib $kit/lib/NLDM/fakeram_256x64.lib
read_macro_liberty [dict create SS $ram_lib FF $ram_lib]
read_macro_liberty [dict create SS $views/dre_tile_ss.lib FF $views/dre_tile_ff.lib]
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) func
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
# rounds 2 and 3 route with keep-off strips along the notch (route_and_time in eco_common.tcl)
set ::eco_keepoff [expr {$round >= 2}]

# time on the routed top's extraction, made in a session of its own
source $::env(FLOW_DIR)/common/extract.tcl
if {!$resume} {
  if {$round == 1} {
    read_routed_spef $::env(BUILD_DIR)/$eco_spef

    # estimate the nets that the repairs below change, on the same per-layer rules as the stages before routing
    # This sets the wire RC only, and no parasitics source, so the repairs time every net that they change or make on
    # wire-load models (EST-0027), with no wire. Their wire buffers then edge some long routed wires too slowly, which
    # the clock-pin ECO's slew sizing mends. With placement estimates for those nets instead, the routed round read
    # -72.7 ps of setup on 237 endpoints (high-fanout nets left on BUFx2) and -17.9 ps of hold, which the Vt ECO cannot
    # reach (run top-15-eco).
    set_parasitic_estimates
  } else {
    # estimate every net from placement, then put the routed extraction over it
    # The nets that the repairs change are estimated again from placement; the rest keep their extraction.
    set_parasitic_estimates
    estimate_parasitics -placement
    read_routed_spef $::env(BUILD_DIR)/$eco_spef
  }
}


if {$resume} {
  set access_file $::env(BUILD_DIR)/${eco_out}_access.txt
  lassign [access_nets $access_file] access_pins nets
  puts "eco: resuming round $round at detailed routing from ${eco_out}_placed.odb"
  set names [dict create]
  foreach name [concat $nets [routed_scan_input_nets]] { dict set names $name 1 }
  set nets [dict keys $names]
  if {[llength $nets]} {
    global_route -start_incremental -allow_congestion
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_out}_congestion_resume.rpt
  }
  route_and_time
  exit
}

report_slack "before the ECO"

# round 2: sizing and Vt swaps on the setup side, drivers sized up for slew, and named edits
# Every edit that keeps a cell's pins on their nets leaves the routed wires and their extraction valid, so that what
# the repair sees is what sign-off sees; only resized cells that legalization moves lose their wires.

# Round 2's named edits were written for run top-09-build's database (the names of its cells and nets). A database
# rebuilt from the floorplan has other names: each edit whose objects are missing says so and is left out, and the
# generic repairs still run.
proc named_cells_exist {names} {
  foreach name $names {
    if {![llength [get_cells -quiet [escape_name $name]]]} {
      puts "eco: no cell $name in this database; its named edit is left out"
      return 0
    }
  }
  return 1
}

# move one register's clock pin onto another net of its bay's tree
proc move_clock_pin {register net_name} {
  set block [ord::get_db_block]
  if {![named_cells_exist [list $register]] || [$block findNet $net_name] eq "NULL"} {
    puts "eco: $register or $net_name missing; the clock pin stays"
    return
  }
  set inst [sta::sta_to_db_inst [get_cells [escape_name $register]]]
  set net [$block findNet $net_name]
  set iterm [$inst findITerm CLK]
  puts "eco: [$inst getName] CLK from [[$iterm getNet] getName] to $net_name"
  $iterm disconnect
  $iterm connect $net
}




# The resizer's own buffering stops here on RSZ-0074 (no tree from global routes) once the extraction is read, so the
# nets that sizing cannot bring under the slew limit get their buffers by name.
set ::eco_buffers 0

# repeat a long net halfway along its path, horizontal first from the driver, for the loads named
proc repeat_long_net {driver_name load_names cell} {
  set block [ord::get_db_block]
  if {![named_cells_exist [list $driver_name {*}[lmap name $load_names { file dirname $name }]]]} return
  set driver [sta::sta_to_db_inst [get_cells [escape_name $driver_name]]]
  set far [sta::sta_to_db_inst [get_cells [escape_name [file dirname [lindex $load_names end]]]]]
  lassign [$driver getLocation] xd yd
  lassign [$far getLocation] xf yf
  set dx [expr {abs($xf - $xd)}]; set dy [expr {abs($yf - $yd)}]
  set half [expr {($dx + $dy) / 2.0}]
  if {$half <= $dx} {
    set x [expr {$xd + ($xf > $xd ? $half : -$half)}]; set y $yd
  } else {
    set x $xf; set y [expr {$yd + ($yf > $yd ? 1 : -1) * ($half - $dx)}]
  }
  # keep the repeater 2 um off the notch's left edge: the first run of this round placed one at x 155.1 um, whose M2
  # wire then ended 13 nm from the notch's obstruction
  lassign [notch_box] notch_x notch_y
  if {$y > $notch_y && $x > $notch_x - 2000} { set x [expr {$notch_x - 2000}] }
  set pins [lmap name $load_names { get_pins [escape_name $name] }]
  set net [get_nets -of_objects [lindex $pins 0]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  incr ::eco_buffers
  insert_buffer -net $net -load_pins $pins -buffer_cell $cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco2_buf_$::eco_buffers -net_name eco2_net_$::eco_buffers
  puts [format "eco: repeater %s on %s at (%.1f, %.1f) um for %s" $cell [get_full_name $net] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $load_names]
}

# split a net's loads into groups by height, each group below the top one behind a buffer at its centroid
proc split_loads {driver_name bounds cell} {
  set block [ord::get_db_block]
  if {![named_cells_exist [list $driver_name]]} return
  set driver [get_cells [escape_name $driver_name]]
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set groups [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    set group 0
    foreach bound $bounds { if {$y < $bound} { incr group } }
    dict lappend groups $group [list $pin {*}[$inst getLocation]]
  }
  dict for {group members} $groups {
    if {$group == 0} continue
    set sx 0; set sy 0
    foreach member $members { set sx [expr {$sx + [lindex $member 1]}]; set sy [expr {$sy + [lindex $member 2]}] }
    set n [llength $members]
    set x [expr {$sx / $n / double($dbu)}]; set y [expr {$sy / $n / double($dbu)}]
    incr ::eco_buffers
    insert_buffer -net $net -load_pins [lmap member $members { lindex $member 0 }] -buffer_cell $cell -location [list $x $y] \
      -buffer_name eco2_buf_$::eco_buffers -net_name eco2_net_$::eco_buffers
    puts [format "eco: %s for %d loads of %s at (%.1f, %.1f) um" $cell $n [get_full_name $net] $x $y]
  }
}

# estimate every net from placement again and put the extraction back over it
# A repair after an edit by hand (a clock pin moved) stopped with EST-0104 (inconsistent parasitics state), and the next
# one aborted in the resizer's journal; with the estimate made again after the edits, it ran.
proc refresh_parasitics {eco_spef} {
  estimate_parasitics -placement
  read_routed_spef $::env(BUILD_DIR)/$eco_spef
}

proc eco_round2_edits {eco_spef} {
  # port skew at FF (sign-off run 04: 46.9 ps against 44.4 on tile 6's iso_n_tile register, 47 ps after the mean)
  # The register stands 35 um from its leaf buffer; on the leaf's parent it is clocked about 20 ps earlier at FF.
  # Its latest hold path from there (tile_ts_state[13] SI, +17.5 ps) is left to the hold repair below.
  move_clock_pin {u_spine_v.gen_tile[2].u_clamp.iso_n_tile$_SDFF_PN0_} clknet_3_5_0_clk_local_6_out

  # output setup at SS (sign-off run 04: -7.1 ps, tile 0's iso_n_tile through its clamp to scan_out[9])
  # Round 1's wire26630 (BUFx2) drives 41.9 fF with a 238 ps edge, and two buffers before it drive 10 and 32 fF.
  # Sized so, the flow's slack on that port rose from +16.5 to +145.7 ps on the extraction.
  foreach {inst cell} {wire26630 BUFx12f_ASAP7_75t_SL place12624 BUFx6f_ASAP7_75t_SL place13972 BUFx6f_ASAP7_75t_SL} {
    if {[named_cells_exist [list $inst]]} { replace_cell [get_cells $inst] $cell }
  }
  refresh_parasitics $eco_spef

  # setup: sizing and Vt swaps only, no new buffer, so that every net keeps its routed wires
  # On the extraction of round 1's result this took -131.9 ps on 300 endpoints to -22.5 ps on one (an ICG enable whose
  # net is rerouted below), with a margin of 5 ps; 15 ps leaves room for the resized cells that legalizing moves.
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10
  read_routed_spef $::env(BUILD_DIR)/$eco_spef
  report_slack "after sizing, on the extraction"
  read_constraints $::env(TOP_SDC) func

  # slew: drivers sized up, then repeaters where the wire itself is too long
  # After sizing, 40 pins stayed over the limit on round 1's extraction: nets of 90 to 190 um from the horizontal arm's
  # channel round the elbow's inner corner into the vertical arm's, most of them driven by round 1's wire buffers, and
  # one BUFx24 with 100 loads (load_slew26633). A probe session of these steps left 3 pins over with the loads in three
  # groups, all on that BUFx24's top group, which the fourth group takes.
  size_for_slew $eco_spef
  foreach {driver loads} {
    wire26635 {place14536/A}  wire26637 {place14414/A}  wire26638 {_45509_/A2}  wire26640 {_44383_/A2}
    wire26642 {_47221_/A2}  wire26644 {_46676_/A2}  wire26646 {_45879_/A2}  place13302 {place13301/A}
    _49199_ {place10967/A}  place11973 {place11972/A}
  } {
    repeat_long_net $driver $loads BUFx6f_ASAP7_75t_SL
  }
  split_loads load_slew26633 {97 95 91} BUFx16f_ASAP7_75t_L
  refresh_parasitics $eco_spef

  # setup again, sizing only, over the new buffers
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10
  read_routed_spef $::env(BUILD_DIR)/$eco_spef
  lassign [slew_violator_drivers] pins drivers
  puts "eco: $pins pins over the slew limit at SS before routing, drivers: $drivers"
}

# round 3: two named edits on round 2's routed result, then round 2's generic repairs
# Setup by sizing and Vt swaps only, drivers sized for slew, and sizing again; the hold repair follows as in round 2.

# the skid gate's enable (sign-off run 05: -24.4 ps at SS on u_axis_in.u_skid_gate.u_icg_bay_0/ENA)
# A probe session on round 2's result, with its extraction: the three copies of the gate are ICGx1 in RVT, whose setup
# time is 76.2 ps at the enable's 131 ps edge; the same cell in LVT took the worst copy from -21.9 to -4.3 ps, in SLVT to
# -0.7 ps (the kit's Vt flavours share one layout, so the wires stay). Every bit of s_axis_tkeep passes two hold buffers
# of round 1 ahead of its input buffer, about 40 ps at SS; the skid and beat registers' branches behind the input buffer
# have hold buffers of their own, and the hold repair after these edits puts back what their hold needs (the probe read
# skid_keep[3] D at -7.8 ps at FF with them out, on estimates). Taking the buffers off one bit alone gained 0.8 ps: the
# next bit's path then binds. So every hold buffer in the enables' fan-in comes out.
proc round3_skid_gate_edits {eco_spef} {
  set gates [get_cells -quiet u_axis_in.u_skid_gate.u_icg*]
  if {![llength $gates]} { puts "eco: no skid gate copies in this database; the edit is left out"; return }
  foreach gate $gates {
    puts "eco: [get_full_name $gate] [get_name [get_lib_cells -of_objects $gate]] -> ICGx1_ASAP7_75t_SL"
    replace_cell $gate ICGx1_ASAP7_75t_SL
  }
  # the first start of this round stopped in remove_buffers with EST-0104 (inconsistent parasitics state) right after
  # the swaps; estimates made again after an edit by hand cleared the same stop in round 2
  refresh_parasitics $eco_spef
  set enables [lmap gate $gates { get_pins [get_full_name $gate]/ENA }]
  set buffers {}
  foreach inst [get_fanin -to $enables -flat -only_cells] {
    set name [get_full_name $inst]
    if {![regexp {^hold[0-9]+$} $name]} continue
    if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} continue
    lappend buffers $name
  }
  if {[llength $buffers]} {
    bypass_buffers $buffers
    puts "eco: [llength $buffers] hold buffers out of the skid gate's enable fan-in: $buffers"
  } else {
    puts "eco: no hold buffer in the skid gate's enable fan-in"
  }
}

# take buffers out by hand: each load of a buffer's output moves to its input net, then the buffer and its net go
# remove_buffers stopped here with GRT-0703 (no routing segment at the pin's position) once the incremental global
# route had read the routed wires: it timed the merged net on the port net's old wire. Pins moved by hand only mark
# the nets for the global router, as round 2's clock pin did, and the nets lose their wires below.
proc bypass_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no buffer $name to take out" }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} { error "eco: buffer $name has an open pin" }
    if {[llength [$out_net getBTerms]]} { error "eco: buffer $name drives a port; it stays" }
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

# hold at FF from scan_in[38] into u_tile_6/scan_in[1] (sign-off run 05: -12.1 ps in func and shift)
# The port's hold buffer hold29404 drives wire10585 (BUFx12f), whose 33 fF wire to the tile edges the pin at 228 ps. A
# hold buffer behind that wire would drive it alone, so two BUFx2 in RVT (about 15 ps each at FF) go between the two
# buffers at the port instead, where the long wire keeps its strong driver; the path has 432 ps of setup at SS in func.
proc round3_scan_hold_edit {} {
  if {![named_cells_exist {hold29404 wire10585}]} return
  set net [get_nets -of_objects [get_pins hold29404/Y]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells hold29404]] getLocation] x y
  foreach k {1 2} {
    incr ::eco_buffers
    insert_buffer -net $net -load_pins [get_pins wire10585/A] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco3_buf_$::eco_buffers -net_name eco3_net_$::eco_buffers
    # the tool appends a number to the names given, so the next net is found from the load pin
    set net [get_nets -of_objects [get_pins wire10585/A]]
  }
  puts "eco: two BUFx2_ASAP7_75t_R between hold29404 and wire10585"
}

proc report_skid_enables {label} {
  read_constraints $::env(TOP_SDC) func
  set slacks {}
  foreach pin [get_pins -quiet u_axis_in.u_skid_gate.u_icg*/ENA] {
    lappend slacks "[get_full_name $pin] [format %.1f [get_property $pin slack_max]]"
  }
  puts "eco: skid gate enables' setup slack, $label: [join $slacks {, }] ps"
}

proc eco_round3_repairs {eco_spef} {
  refresh_parasitics $eco_spef
  report_slack "round 3, on round 2's extraction"
  report_skid_enables "before the edits"
  round3_skid_gate_edits $eco_spef
  refresh_parasitics $eco_spef
  round3_scan_hold_edit
  refresh_parasitics $eco_spef
  report_skid_enables "after the edits"
  report_slack "after round 3's named edits"
  read_constraints $::env(TOP_SDC) func
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10
  read_routed_spef $::env(BUILD_DIR)/$eco_spef
  # hold buffers on the paths that still miss setup, where hold keeps its margin without them (eco_hold_buffers.tcl)
  if {[llength [hold_buffers_on_setup_paths 5.0 1]]} { refresh_parasitics $eco_spef }
  size_for_slew $eco_spef
  refresh_parasitics $eco_spef
  repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 10
  read_routed_spef $::env(BUILD_DIR)/$eco_spef
  lassign [slew_violator_drivers] pins drivers
  puts "eco: $pins pins over the slew limit at SS before routing, drivers: $drivers"
}

# round 3: 10 ps more hold uncertainty where a tile captures, in this session only
# Flat timing of sign-off run 05's data read hold -4.1 ps at FF into u_tile_1's ts_state register, which the top alone
# passes on the tile's views, and the two disagree at the tiles' pins by 8 to 16 ps (not traced); the closing notes of
# the sign-off tool found hold inside a block 4 to 6 ps worse flat than alone. A pin's simple uncertainty replaces the
# clock's (8 ps for hold in the SDC) for the registers behind it, so 18 ps on each tile's clock pin gives the hold repair
# 10 ps more at the tiles' inputs, and the 5 ps margin of the repair comes on top. Sign-off reads the SDC unchanged.
proc tile_capture_hold_margin {} {
  set clocks [get_pins -quiet u_tile_*/clk]
  if {[llength $clocks] != 8} { error "eco: found [llength $clocks] tile clock pins, not 8" }
  set inputs [get_pins -quiet u_tile_*/* -filter "direction == input"]
  set before [tcl::mathfunc::min {*}[lmap pin $inputs { set v [get_property $pin slack_min]; expr {$v eq "INF" ? 1e9 : $v} }]]
  set_clock_uncertainty -hold 18 $clocks
  set after [tcl::mathfunc::min {*}[lmap pin $inputs { set v [get_property $pin slack_min]; expr {$v eq "INF" ? 1e9 : $v} }]]
  puts [format "eco: hold uncertainty 18 ps at the tiles' clock pins: worst hold at a tile input %.1f -> %.1f ps" $before $after]
  if {$after > $before - 5.0} { error [format "eco: the tiles' hold uncertainty did not take (%.1f -> %.1f ps)" $before $after] }
}

# hold with the test controls free, in passes while each gains
# The first run of round 2 repaired to +5.0 ps on estimates and read -11.9 ps on one endpoint once routed and extracted.
# A second run with a 15 ps margin found 6,445 endpoints under it, and legalizing then took the wires off 6,041 nets
# (277 at 5 ps), a reroute longer than the session had left; it was stopped before routing, and the margin is 5 ps again.
proc repair_hold_passes {} {
  set before [sta::worst_slack -min]
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
      puts "hold repair stopped: $message"
      break
    }
    set after [sta::worst_slack -min]
    puts [format "hold repair pass %d: WNS %.1f to %.1f ps" $pass $before $after]
    if {$after >= 0.0 || $after < $before + 1.0} break
    set before $after
  }
}

# record each net's pins and each cell's place
# A net whose pins change, or that reaches a cell that moves or changes master, loses its wires and is routed again.
# In round 2 a change of threshold voltage alone keeps the state: the kit's LVT, RVT and SLVT cells differ only in their
# implant layers, so the pins and the wires on them stay where they were.
proc cell_state {inst} {
  set master [[$inst getMaster] getName]
  if {$::round >= 2} { regsub {_ASAP7_75t_[A-Z]+$} $master "" master }
  return [list $master [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

if {$round == 1} {
  # repair slew, capacitance and setup in func, then hold with the test controls free
  # The nets from the tile pins into the clamps stay held, so that no buffer stands ahead of a clamp. Setup goes first so
  # that the hold buffers are placed against the repaired paths.
  global_route -start_incremental -allow_congestion
  read_constraints $::env(TOP_SDC) func
  hold_tile_outputs 1
  repair_design
  repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -max_passes 5
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  set before [sta::worst_slack -min]
  for {set pass 1} {$pass <= 4} {incr pass} {
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
      puts "hold repair stopped: $message"
      break
    }
    set after [sta::worst_slack -min]
    puts [format "hold repair pass %d: WNS %.1f to %.1f ps" $pass $before $after]
    if {$after >= 0.0 || $after < $before + 1.0} break
    set before $after
  }
  hold_tile_outputs 0
  restore_clamp_inputs
  read_constraints $::env(TOP_SDC) func

} else {
  global_route -start_incremental -allow_congestion
  read_constraints $::env(TOP_SDC) func
  hold_tile_outputs 1
  if {$round == 2} { eco_round2_edits $eco_spef } else { eco_round3_repairs $eco_spef }
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  refresh_parasitics $eco_spef
  if {$round == 3} { tile_capture_hold_margin }
  repair_hold_passes
  if {$round == 3} { unset_clock_uncertainty -hold [get_pins u_tile_*/clk] }
  hold_tile_outputs 0
  restore_clamp_inputs
  read_constraints $::env(TOP_SDC) func
  report_slack "after round 2's repairs, before routing"
}

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# take the wires off every net that the edits touched, and off each net that the detailed router left a marker on
# Run top-09-build's route ended with one M4 spacing marker, a wire hugging the notch's edge that the router's last
# passes did not move; routed again from scratch, such a net can take another path.
set marked {}
set channel [open $::env(BUILD_DIR)/reports/$drc_in]
foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
  if {[string match net:* $name]} continue
  if {$name ni $marked} { lappend marked $name }
}
close $channel
puts "eco: [llength $marked] nets with markers from the detailed route: $marked"

# round 2: nets whose routed wire is far longer than their pins' spread
# u_axis_in.skid_load joins three clock-gate enables within 17 um and read 9.95 fF of wire in round 1's extraction
# (a 131 ps edge; the one endpoint that sizing left at -22.5 ps).
if {$round == 2} {
  foreach name {u_axis_in.skid_load} {
    if {[$block findNet $name] eq "NULL"} { puts "eco: no net $name in this database; it keeps its wires"; continue }
    if {$name ni $marked} { lappend marked $name }
  }
}

# and the nets of pins that an earlier attempt's router found without access
set access_file $::env(BUILD_DIR)/${eco_out}_access.txt
lassign [access_nets $access_file] access_pins access_net_names
foreach name $access_net_names {
  if {$name ni $marked} { lappend marked $name }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] || $name in $marked}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires taken off $touched nets"
foreach name [routed_scan_input_nets] { odb::dbWire_destroy [[$block findNet $name] getWire] }
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_out}_congestion.rpt
# a checkpoint of the repaired and legalized database before detailed routing, for reading its cells and timing when a
# detailed route is lost (round 2's first and third runs both lost theirs)
write_db $::env(BUILD_DIR)/${eco_out}_placed.odb

route_and_time
