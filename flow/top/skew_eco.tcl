# Top clock-pin ECO on a routed round's database: late port registers are clocked from an earlier branch of their clock
# SKEW_FROM names the routed database and its extraction (6_vt by default); the stage writes 6_skew.odb and 6_skew.spef
# (SKEW_OUT).
# Sign-off holds the registers on port paths within 5% of the period of their clock's mean arrival at each corner. The
# tree gives each tile's neighbourhood a branch that is aligned to the tile's own registers (clk_local_T), so a port
# register placed on such a branch, as a tile's iso_n_tile register can be, is clocked as late as the tile's registers.
# Each port register later than SKEW_AIM_PCT of the period after the mean at SS in func moves to the nearest net of
# the same clock (below the same clock gate, or none) whose sinks arrive between that aim before the mean and half of it
# after. A register that launches a setup miss moves, within the same clock, to a net that arrives earlier by no more
# than its own inputs' setup slack and its hold slack allow (useful skew).
# Drivers of edges over the slew limit are sized up as well, long nets get a repeater, and hold is repaired. The changed
# nets lose their wires and are routed again.

set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/top/clamps.tcl
source $::env(FLOW_DIR)/top/eco_common.tcl
set skew_from [expr {[info exists ::env(SKEW_FROM)] ? $::env(SKEW_FROM) : "6_vt"}]
# the aim, in percent of each clock's period (3.4% is 30 ps of the core clock's 888 ps; sign-off allows 5%)
set skew_aim_pct [expr {[info exists ::env(SKEW_AIM_PCT)] ? $::env(SKEW_AIM_PCT) : 3.4}]
# a candidate net has a pin or its driver within this distance of the register (um)
set skew_reach_um [expr {[info exists ::env(SKEW_REACH_UM)] ? $::env(SKEW_REACH_UM) : 60.0}]
set eco_out [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "6_skew"}]
open_checkpoint $::env(BUILD_DIR)/$skew_from.odb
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
set ::eco_keepoff 0
source $::env(FLOW_DIR)/common/extract.tcl
set_parasitic_estimates
estimate_parasitics -placement
read_routed_spef $::env(BUILD_DIR)/$skew_from.spef
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# latest rising arrival at a pin over the corners (SS), in ps
proc rise_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "skew_eco: no clock arrival at [get_full_name $pin]" }
  return [expr {[$path arrival] * 1e12}]
}

# clock pins of the registers on port paths in func, by clock
# A register is on a port path when a data input port reaches its inputs through logic only, or when it reaches an
# output port so; the scan ports count, since they keep budgets in func, and a tile's iso_n_tile register reaches
# scan_out through the tile's clamps. The clocks and the static test controls take no part. Clock gates belong to the
# tree, and the tiles and SRAMs are macros, not registers of the top.
proc skipped_port {name} {
  foreach pattern {clk reg_clk scan_en test_mode} { if {[string match $pattern $name]} { return 1 } }
  return 0
}
proc port_register_clock_pins {} {
  set inputs [lmap port [all_inputs] { if {[skipped_port [get_name $port]]} continue; set port }]
  set outputs [lmap port [all_outputs] { if {[skipped_port [get_name $port]]} continue; set port }]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
  set registers [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    dict set registers [get_full_name $cell] $cell
  }
  set by_clock [dict create]
  dict for {name cell} $registers {
    set clock_pin [get_pins -quiet [escape_name $name]/CLK]
    if {[llength $clock_pin] != 1} { error "skew_eco: port register $name has no CLK pin" }
    set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "skew_eco: port register $name is clocked by [llength $clocks] clocks" }
    dict lappend by_clock [lindex $clocks 0] $clock_pin
  }
  return $by_clock
}

# each clock's port registers: count, mean arrival and the latest after it, at SS
proc report_port_skew {label} {
  sta::worst_slack -max
  dict for {clock pins} [port_register_clock_pins] {
    set arrivals [lmap pin $pins { rise_arrival_ps $pin }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late [lindex [lsort -real -decreasing $arrivals] 0]
    set early [lindex [lsort -real $arrivals] 0]
    puts [format "skew_eco: %s, %s: %d port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps" $label $clock \
      [llength $pins] $mean [expr {$late - $mean}] [expr {$early - $mean}]]
  }
}


# the driver of a net as an instance terminal, or "" for a port
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# the clock source of a net: the first driver above it that is not a buffer (a clock gate's output or a port)
set ::clock_roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} { return [dict get $::clock_roots $name] }
  set driver [clock_net_driver $net]
  if {$driver eq ""} {
    set root "port:[[lindex [$net getBTerms] 0] getName]"
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    } else {
      set root "cell:[$inst getName]"
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

# the latest arrival at a net's sinks at SS, in ps
proc sink_arrival_ps {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    # an odb name escapes its brackets already, so it matches itself as a pattern
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    set t [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $t > $latest} { set latest $t }
  }
  return $latest
}

# the shortest distance from a point to a net's driver and sinks, in um
proc net_distance_um {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] xi yi
    set d [expr {(abs($xi - $x) + abs($yi - $y)) / double($::dbu)}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

# the nearest clock net below the same source as a register's clock pin, within reach, whose sinks arrive between low
# and high (ps at SS); "" when there is none
proc nearest_clock_net {inst low high} {
  set from_net [[$inst findITerm CLK] getNet]
  set root [clock_root $from_net]
  lassign [$inst getLocation] x y
  set best ""; set best_distance ""
  foreach net $::clock_nets {
    if {$net eq $from_net || [clock_root $net] ne $root} continue
    set distance [net_distance_um $net $x $y]
    if {$distance eq "" || $distance > $::skew_reach_um} continue
    set arrival [sink_arrival_ps $net]
    if {$arrival eq "" || $arrival < $low || $arrival > $high} continue
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance; set ::best_arrival $arrival }
  }
  set ::best_distance $best_distance
  return $best
}

# move a register's clock pin onto another net, and mark both nets for routing
set changed [dict create]
set moved [dict create]
proc move_clock_pin {inst to_net} {
  set iterm [$inst findITerm CLK]
  set from_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $to_net
  dict set ::changed [$from_net getName] $from_net
  dict set ::changed [$to_net getName] $to_net
  dict set ::moved [$inst getName] 1
}

proc refresh_parasitics {} {
  estimate_parasitics -placement
  read_routed_spef $::env(BUILD_DIR)/$::skew_from.spef
  sta::worst_slack -max
}

report_slack "before the ECO, on ${skew_from}'s extraction"
report_port_skew "before the ECO"
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
global_route -start_incremental -allow_congestion

# late port registers, to a net whose sinks arrive between the aim before the mean and half of it after
set port_registers [dict create]
sta::worst_slack -max
dict for {clock pins} [port_register_clock_pins] {
  set arrivals [lmap pin $pins { rise_arrival_ps $pin }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew_aim_ps [expr {$skew_aim_pct / 100.0 * [get_property [get_clocks $clock] period]}]
  foreach pin $pins time $arrivals {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set port_registers [$inst getName] 1
    if {$time - $mean <= $skew_aim_ps} continue
    set net [nearest_clock_net $inst [expr {$mean - $skew_aim_ps}] [expr {$mean + $skew_aim_ps / 2.0}]]
    if {$net eq ""} {
      puts [format "skew_eco: %s at %+.1f ps after the mean of %s has no net of its clock within %.0f um that arrives\
        near the mean; its clock pin stays" [get_full_name $pin] [expr {$time - $mean}] $clock $skew_reach_um]
      continue
    }
    puts [format "skew_eco: port register %s at %+.1f ps after the mean of %s: CLK from %s to %s (%.1f um away, sinks\
      at %+.1f ps)" [get_full_name $pin] [expr {$time - $mean}] $clock [[[$inst findITerm CLK] getNet] getName] \
      [$net getName] $::best_distance [expr {$::best_arrival - $mean}]]
    move_clock_pin $inst $net
  }
}
puts "skew_eco: [dict size $moved] port registers' clock pins moved"
refresh_parasitics
report_port_skew "after the port registers' moves, on estimates for the changed nets"

# drivers of slow edges sized up, and long nets repeated
# Round 1's repairs time the nets that they make on wire-load models, so some of their wire buffers (BUFx2) drive long
# routed wires with edges over the limit. A resized driver keeps its wires where legalization leaves it in place.
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
size_for_slew $skew_from.spef 6

# a repeater halfway to the far loads of each net that sizing leaves over the limit
# On run top-14-build these are nets of 110 to 175 um from the elbow up the vertical arm, whose wire alone edges the far
# loads too slowly even behind a BUFx16f. The repeater stands halfway along the route from the driver, horizontal leg
# first, and drives the loads over the limit.
# The estimates are made again after each edit: insert_buffer stopped with EST-0104 (inconsistent parasitics state)
# right after the sizing's cell swaps.
refresh_parasitics
set repeaters 0
set by_net [dict create]
foreach pin_name [slew_violator_pins] {
  set pin [get_pins [escape_name $pin_name]]
  if {[get_property $pin direction] ne "input"} continue
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net_name pins} $by_net {
  set net [get_nets [escape_name $net_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { puts "skew_eco: $net_name has no single driver; no repeater"; continue }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] xd yd
  set far ""; set far_distance -1
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] xl yl
    set distance [expr {abs($xl - $xd) + abs($yl - $yd)}]
    if {$distance > $far_distance} { set far_distance $distance; set far [list $xl $yl] }
  }
  lassign $far xf yf
  set half [expr {$far_distance / 2.0}]
  if {$half <= abs($xf - $xd)} {
    set x [expr {$xd + ($xf > $xd ? $half : -$half)}]; set y $yd
  } else {
    set x $xf; set y [expr {$yd + ($yf > $yd ? 1 : -1) * ($half - abs($xf - $xd))}]
  }
  incr repeaters
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name skew_repeater_$repeaters -net_name skew_repeated_$repeaters
  estimate_parasitics -placement
  puts [format "skew_eco: repeater on %s at (%.1f, %.1f) um for %d loads, %.1f um from the driver to the farthest" $net_name \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $pins] [expr {$far_distance / $dbu}]]
}
puts "skew_eco: $repeaters repeaters"
refresh_parasitics
lassign [slew_violator_drivers] slew_pins slew_drivers
puts "skew_eco: $slew_pins pins over the slew limit at SS after sizing, on estimates for the changed nets"

# registers that launch setup misses, clocked earlier where their own inputs and their hold paths leave room
# A register launches a path that misses SKEW_SETUP_MARGIN_PS at SS in func. It moves to a net of its clock that arrives
# earlier by the miss, or by less where the room is less, and by no more than the setup slack at its own inputs (less
# the margin) or its hold slack at FF with the test controls free (less SKEW_HOLD_FLOOR_PS). The hold slack is at FF and
# the shift at SS, where the same wires and cells take longer, so the hold lost at FF is less than the shift. Port
# registers keep their clocks.
set setup_margin [expr {[info exists ::env(SKEW_SETUP_MARGIN_PS)] ? $::env(SKEW_SETUP_MARGIN_PS) : 8.0}]
set hold_floor [expr {[info exists ::env(SKEW_HOLD_FLOOR_PS)] ? $::env(SKEW_HOLD_FLOOR_PS) : 4.0}]
# no register moves for less than this (ps)
set skew_min_shift 5.0
set launches [dict create]
foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  set slack [expr {[$path_end slack] * 1e12}]
  # a path lists its pins from the endpoint back through the launching register to the clock's source: the launching
  # register drives the first output pin of a sequential cell on the way back (none for a path from an input port)
  set name ""
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} { set name [get_full_name $cell]; break }
  }
  if {$name eq ""} continue
  if {![dict exists $launches $name] || $slack < [dict get $launches $name]} { dict set launches $name $slack }
}
puts "skew_eco: [dict size $launches] registers launch paths under $setup_margin ps of setup at SS"
set useful [dict create]
dict for {name slack} $launches {
  set inst [sta::sta_to_db_inst [get_cells [escape_name $name]]]
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match ICG* $master] || [[$inst getMaster] isBlock]} {
    puts [format "skew_eco: %s (%s) launches %.1f ps; not a register of the top, left" $name $master $slack]
    continue
  }
  if {[dict exists $port_registers [$inst getName]]} {
    puts [format "skew_eco: port register %s launches %.1f ps; its clock stays" $name $slack]
    continue
  }
  set need [expr {$setup_margin - $slack}]
  set clock_pin [get_pins [escape_name $name]/CLK]
  set input_slack ""
  foreach pin [get_pins -of_objects [get_cells [escape_name $name]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    set s [get_property $pin slack_max]
    if {$s eq "INF"} continue
    if {$input_slack eq "" || $s < $input_slack} { set input_slack $s }
  }
  if {$input_slack eq ""} { set input_slack 1e9 }
  dict set useful $name [list $inst $need $input_slack [rise_arrival_ps $clock_pin]]
}
read_constraints $::env(TOP_SDC) flow
unset_case_analysis [get_ports {scan_en test_mode}]
dict for {name entry} $useful {
  set hold_paths [find_timing_paths -from [get_pins [escape_name $name]/CLK] -path_delay min -corner FF -group_path_count 1]
  set hold [expr {[llength $hold_paths] ? [[lindex $hold_paths 0] slack] * 1e12 : 1e9}]
  dict set useful $name [linsert $entry end $hold]
}
read_constraints $::env(TOP_SDC) func
dict for {name entry} $useful {
  lassign $entry inst need input_slack arrival hold
  # where the room is less than the miss, the clock comes earlier by what the room allows, and the Vt ECO takes the rest
  set room [expr {min($input_slack - $setup_margin, $hold - $hold_floor)}]
  set shift [expr {min($need, $room)}]
  if {$shift < $skew_min_shift} {
    puts [format "skew_eco: %s launches %.1f ps under the margin; its inputs leave %.1f ps and its hold %.1f ps, so its\
      clock stays" $name $need $input_slack $hold]
    continue
  }
  set net [nearest_clock_net $inst [expr {$arrival - $room}] [expr {$arrival - $shift}]]
  if {$net eq ""} {
    puts [format "skew_eco: %s needs a clock %.1f to %.1f ps earlier, and no net of its clock within %.0f um gives it" \
      $name $need $room $skew_reach_um]
    continue
  }
  puts [format "skew_eco: %s launches %.1f ps under the margin (inputs %.1f ps, hold %.1f ps): CLK from %s to %s (%.1f um\
    away, sinks %.1f ps earlier)" $name $need $input_slack $hold [[[$inst findITerm CLK] getNet] getName] [$net getName] \
    $::best_distance [expr {$arrival - $::best_arrival}]]
  move_clock_pin $inst $net
}
puts "skew_eco: [dict size $moved] clock pins moved in all"
if {[info exists ::env(SKEW_DRY)] && $::env(SKEW_DRY)} { puts "skew_eco: SKEW_DRY set, the session ends unwritten"; exit }
refresh_parasitics

# hold with the test controls free, after the clocks moved and the drivers grew
# A port register that moves 100 ps earlier, and a faster driver, shorten hold paths that had room before. The nets from
# the tile pins into the clamps stay held, so that no buffer stands ahead of a clamp.
read_constraints $::env(TOP_SDC) flow
unset_case_analysis [get_ports {scan_en test_mode}]
hold_tile_outputs 1
puts [format "skew_eco: hold before repair %.1f ps at FF" [sta::worst_slack -min -corner FF]]
set hold_margin [expr {[info exists ::env(SKEW_HOLD_MARGIN_PS)] ? $::env(SKEW_HOLD_MARGIN_PS) : 5.0}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
puts [format "skew_eco: hold after repair %.1f ps at FF" [sta::worst_slack -min -corner FF]]
hold_tile_outputs 0
restore_clamp_inputs
read_constraints $::env(TOP_SDC) func

# legalize the new and resized cells, every other cell held in place
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend placed $inst
  }
}
if {[llength $placed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $placed} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }
  puts "skew_eco: [llength $placed] new or resized cells legalized"
  refresh_parasitics
}
lassign [slew_violator_drivers] slew_pins slew_drivers
puts "skew_eco: $slew_pins pins over the slew limit at SS before routing, on estimates for the changed nets"
foreach name [dict keys $moved] {
  puts [format "skew_eco: %s/CLK now arrives at %.1f ps at SS, on estimates for its new net" $name \
    [rise_arrival_ps [get_pins $name/CLK]]]
}
report_port_skew "after the moves, before routing"
report_slack "after the moves, before routing"

set access_file $::env(BUILD_DIR)/${eco_out}_access.txt
lassign [access_nets $access_file] access_pins access_net_names
foreach name $access_net_names { dict set changed $name [$block findNet $name] }
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "skew_eco: wires taken off [dict size $changed] nets"
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_out}_congestion.rpt

route_and_time
report_port_skew "after the ECO, on its extraction"
