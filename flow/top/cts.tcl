# Top clock trees, tile and SRAM clock taps, and timing repair

set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/4_place.odb
set views $::env(VIEWS_DIR)
set ram_lib $kit/lib/NLDM/fakeram_256x64.lib
read_macro_liberty [dict create SS $ram_lib FF $ram_lib]
read_macro_liberty [dict create SS $views/dre_tile_ss.lib FF $views/dre_tile_ff.lib]
read_constraints $::env(TOP_SDC) flow
set_parasitic_estimates
set_routing_layers -signal M2-M7 -clock M2-M7
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# take the SRAM and tile clock pins off the tree builder's nets
# The tree builder would put the macros on a tree of their own, clocked apart from the registers. Each is tapped by hand below.
set detached {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set pin clk
  } elseif {[string match {gen_tile_clock*u_icg} [$inst getName]]} {
    set pin CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $pin]
  lappend detached [list $inst $iterm [$iterm getNet]]
  $iterm disconnect
}
if {[llength $detached] != 10} { error "expected 2 SRAM and 8 tile clock pins, found [llength $detached]" }

# build the register trees of clk and reg_clk
set tag $first_tag
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
  -sink_clustering_enable -balance_levels
repair_clock_nets

# time the built trees
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) flow
estimate_parasitics -placement
set top_latency [mean_clock_arrival clk SS]
puts [format "clock: top registers' mean clk arrival %.1f ps at SS" $top_latency]

# list the ungated tree nets of clk with their drivers
# A tap must sit before any clock gate, so the walk passes buffers and inverters only.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [get_property [pin_of $iterm] arrival_max_rise] }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# distance in um from a net's driver to a point
proc net_distance {net x y} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend boxes [$iterm getBBox] }
  }
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  lassign [center [lindex $boxes 0]] px py
  return [expr {double(abs($px - $x) + abs($py - $y)) / $::dbu}]
}

set clock_nets [tree_nets [[$block findBTerm clk] getNet]]
set leaf_nets {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL" &&
        [regexp {^(SDFH|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} { lappend leaf_nets $net; break }
  }
}
set arrival {}
foreach net $clock_nets { dict set arrival $net [net_arrival $net] }
puts "clock: [llength $clock_nets] ungated clk tree nets, [llength $leaf_nets] of them drive registers"

# hang each SRAM on the nearest register leaf
# An SRAM clocked with the registers around it needs no skew allowance on its address and data.
foreach entry $detached {
  lassign $entry inst iterm old_net
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lassign [center [$iterm getBBox]] x y
  set ranked [lsort -real -index 0 [lmap net $leaf_nets { list [net_distance $net $x $y] $net }]]
  lassign [lindex $ranked 0] distance net
  $iterm connect $net
  puts [format "clock: %s on %s, %.1f um away" [$inst getName] [$net getName] $distance]
}

# tap each tile's clock gate where its registers' mean arrival meets the top's
# The tile's registers see the clock its own tree latency after the pin, so the pin must lead the top's registers by that much.
set tile_latency [string trim [read [set channel [open $views/dre_tile_latency_ss.txt]]]]
close $channel
set target [expr {$top_latency - $tile_latency}]
puts [format "clock: tile tree %.1f ps at SS, so each tile pin's target is %.1f ps" $tile_latency $target]
set tile_report {}
foreach entry $detached {
  lassign $entry inst iterm old_net
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} continue
  regexp {gen_tile_clock\[(\d+)\]} [$inst getName] -> k
  set pin [get_pins u_tile_$k/clk]
  lassign [center [$iterm getBBox]] x y

  # try the nearest nets whose own arrival leaves room for the gate and its wire
  set ranked {}
  foreach net $clock_nets {
    set distance [net_distance $net $x $y]
    set early [expr {[dict get $arrival $net] - $target}]
    if {$early > 0} continue
    lappend ranked [list [expr {$distance - $early}] $net]
  }
  if {![llength $ranked]} { set ranked [list [list 0 [[$block findBTerm clk] getNet]]] }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $candidate 1]
    $iterm connect $net
    estimate_parasitics -placement
    set at [get_property $pin arrival_max_rise]
    if {![llength $best] || abs($at - $target) < abs([lindex $best 0] - $target)} { set best [list $at $net] }
    $iterm disconnect
  }
  lassign $best at net
  $iterm connect $net
  lappend tile_report [format "u_tile_%d: tap %s, pin arrival %.1f ps, target %.1f ps" $k [$net getName] $at $target]
}
estimate_parasitics -placement
foreach line $tile_report { puts "clock: $line" }
repair_clock_nets
detailed_placement
global_connect

# read the constraints again with the taps in place
read_constraints $::env(TOP_SDC) flow
estimate_parasitics -placement
report_clock_skew > $reports/5_cts_skew.rpt
puts [format "timing after the tree: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair setup, then hold with a margin for flat timing
repair_design
repair_timing -setup -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros

# report every sign-off mode
foreach mode {func tiles_off shift} {
  read_constraints $::env(TOP_SDC) $mode
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -corner SS > $reports/5_cts_setup_$mode.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner FF > $reports/5_cts_hold_$mode.rpt
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  if {$mode ne "shift"} { check_constraints }
}
report_utilization
write_db $::env(BUILD_DIR)/5_cts.odb
