# Tile ECO, second step: speed the clock of late port registers, upsize or split the drivers of slow transitions that
# a Vt swap cannot speed, and route their nets again

# The first step (eco.tcl) swaps Vts only, which keeps every wire. A driver that is already SLVT can only grow: sign-off
# read 8 pins at SS over the kit's 320 ps on one net that a SLVT BUFx6f drives to 27 loads (signoff-tile-03). A bigger
# cell has another outline, so it is legalized with every other cell locked, and its nets are routed again.

set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
open_checkpoint $::env(BUILD_DIR)/7_eco.odb
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) func
set_routing_layers -signal M2-M5 -clock M2-M5
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# time on the routed tile's extraction: the first step changed no wire
source $::env(FLOW_DIR)/common/extract.tcl
read_routed_spef $::env(BUILD_DIR)/7_route.spef

# clock buffers of late port registers to SLVT
# Routed on M2 to M5, the tree that was built on M2 to M6 estimates reached 52 of the 6856 port registers more than 5%
# of the period after their mean at SS (sign-off run 08: 46.1 ps against 44.4). The late ones hang below the five
# delay buffers of the clk_regs branch and in the gated group 3 of the mark store. A Vt swap keeps every outline and
# wire, so the late registers' leaf buffers go to SLVT first, then their parents, a level for each round, until every
# port register is within CLOCK_SKEW_AIM_PS of the mean.
set clock_skew_aim_ps 36.0

# registers that an input port reaches forward, or that reach an output port, through logic only
proc port_registers {block} {
  set regs [dict create]
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set dir [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
    set stack [list $net]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen $dir,[$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set seen $dir,[$net getName] 1
      foreach iterm [$net getITerms] {
        if {($dir eq "forward") != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
          # a clock gate is part of the tree, not a port register
          if {![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
            dict set regs [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL"} continue
          if {$dir eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend stack [$other getNet] }
        }
      }
    }
  }
  return $regs
}

# latest rising arrival at a pin, over the corners, in ps
proc rise_arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "resize: no clock arrival at [get_full_name $pin]" }
  return [expr {[$path arrival] * 1e12}]
}

# the cell that drives an instance pin's net
proc driver_of {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} { error "resize: [get_full_name $pin] has [llength $driver] drivers" }
  return [get_cells -of_objects $driver]
}

set port_regs [port_registers $block]
set clock_pins {}
dict for {name inst} $port_regs {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} { error "resize: port register $name has no CLK pin" }
  lappend clock_pins $pin
}
set swapped {}
for {set round 0} {$round < 4} {incr round} {
  # the worst slack brings arrivals up to date after the swaps
  sta::worst_slack -max
  set arrivals {}
  foreach pin $clock_pins { lappend arrivals [rise_arrival_ps $pin] }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set late {}
  foreach pin $clock_pins time $arrivals { if {$time - $mean > $clock_skew_aim_ps} { lappend late $pin } }
  puts [format "resize: clock round %d, %d port registers, mean %.1f ps, latest %+.1f ps, earliest %+.1f ps, %d over %+.1f ps" \
    $round [llength $clock_pins] $mean [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [llength $late] $clock_skew_aim_ps]
  if {![llength $late] || $round == 3} break
  # the buffer $round levels above each late register, skipping clock gates
  set to_swap [dict create]
  foreach pin $late {
    set cell [driver_of $pin]
    for {set level 0} {$level < $round} {incr level} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set cell [driver_of [lindex $input 0]]
    }
    dict set to_swap [get_full_name $cell] $cell
  }
  dict for {name cell} $to_swap {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF\S+)_ASAP7_75t_(L|R)$} $master -> base]} { puts "resize: clock cell $name ($master) left"; continue }
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
    lappend swapped $name
  }
  puts "resize: clock round $round swapped [dict size $to_swap] buffers to SLVT"
}
puts "resize: [llength $swapped] clock buffers swapped to SLVT"
if {[llength $late]} { puts "resize: [llength $late] port registers still over $clock_skew_aim_ps ps after the mean" }

# drivers of pins within 20 ps of the kit's limit, already at the fastest Vt
set_max_transition 300 [current_design]
tee -quiet -variable said { report_check_types -max_slew -violators -corner SS }
set drivers [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $said] {
  foreach driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver_pin]
    dict set drivers [get_full_name $cell] [get_property $cell ref_name]
  }
}
puts "resize: [dict size $drivers] drivers of pins over 300 ps at SS: [dict values $drivers]"

# the next bigger buffer or inverter at SLVT
# Only buffers and inverters grow here; any other driver is left and named.
set ladders {
  {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc bigger {master} {
  if {![regexp {^(\S+)_ASAP7_75t_SL$} $master -> base]} { return "" }
  foreach ladder $::ladders {
    set at [lsearch -exact $ladder $base]
    if {$at < 0} continue
    # two steps up, where the ladder has them: one step bought too little on a long net
    set to [lindex $ladder [expr {min($at + 2, [llength $ladder] - 1)}]]
    if {$to eq $base} { return "" }
    return ${to}_ASAP7_75t_SL
  }
  return ""
}

# record each net's pins and each cell's place, to know which wires to take off afterwards
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

global_route -start_incremental
set resized {}
set split {}
dict for {name master} $drivers {
  set to [bigger $master]
  if {$to eq "" && $master eq "BUFx24_ASAP7_75t_SL"} { lappend split $name; continue }
  if {$to eq ""} { puts "resize: $name ($master) is not a SLVT buffer or inverter, or has no bigger size: left"; continue }
  set lib_cell [get_lib_cells -quiet */$to]
  if {![llength $lib_cell]} { puts "resize: no cell $to for $name: left"; continue }
  replace_cell [get_cells $name] [lindex $lib_cell 0]
  lappend resized $name
  puts "resize: $name from $master to $to"
}

# split the loads of a driver that is already the biggest buffer
# Sign-off run 08 read 27 loads of net2859 at up to 0.367 ns at SS: a SLVT BUFx24 drives them over a 30 by 28 um
# patch on M2 to M5, and the wire's resistance, not the driver, sets the slew. The loads are cut in halves along the
# wider side of their box until each group has at most 8, and a SLVT BUFx6f at each group's centre drives it from the
# old net, which keeps only the new buffers.
proc load_groups {iterms} {
  if {[llength $iterms] <= 8} { return [list $iterms] }
  set xs {}; set ys {}
  foreach iterm $iterms { lassign [$iterm getAvgXY] ok x y; lappend xs $x; lappend ys $y }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set split_cells 0
foreach name $split {
  set driver [$block findInst $name]
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  set group_index 0
  foreach group [load_groups $loads] {
    set new_net [odb::dbNet_create $block split_${group_index}_[$net getName]]
    set buffer [odb::dbInst_create $block $split_master split_${group_index}_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    set sx 0; set sy 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x; incr sy $y
      $iterm disconnect
      $iterm connect $new_net
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr group_index
    incr split_cells
  }
  puts "resize: $name ([$net getName], [llength $loads] loads) split over $group_index SLVT BUFx6f"
}
global_connect

# legalize the resized cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# take the wires off every net that reaches a resized or moved cell
proc take_wires {net} {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { return 0 }
  odb::dbWire_destroy [$net getWire]
  return 1
}
set touched 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { incr touched [take_wires [$iterm getNet]] }
  }
}
# and off the nets of pins that an earlier attempt's router found without access
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched: on the SE pin of a
# tracker flop 60 um from any resized cell, in a first run of this stage and in a probe before it. Such a net's wires
# come off too, and the stage runs again in a new session (see the Makefile), as an in-session retry rerouted the tile.
set access_file $::env(BUILD_DIR)/7_resize_access.txt
set access_pins {}
if {[file exists $access_file]} {
  set channel [open $access_file]; set access_pins [split [string trim [read $channel]] \n]; close $channel
}
foreach pin_name $access_pins {
  if {$pin_name eq ""} continue
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "resize: $access_file names $pin_name, which is not in the tile" }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  incr touched [take_wires $net]
  puts "resize: wires of [$net getName] taken off, for $pin_name"
}

# and off every net that reaches a scan-enable pin
# Three runs of this stage stopped, one after the other, on SE pins of three flops far from any resized cell, each on
# an SE net that had kept its wires; once a net's wires were off, its pins routed. So all SE nets are routed again.
set se_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr touched [take_wires $net]
      incr se_nets
      break
    }
  }
}
puts "resize: [llength $resized] cells resized, $split_cells buffers added by splits, wires taken off $touched nets, $se_nets of them nets of SE pins"
global_route -end_incremental -congestion_report_file $reports/7_resize_congestion.rpt

# route in detail
# A stop on a pin without access names the pin in the access file, and ends the session with code 3.
set log $reports/7_resize_route.log
if {[catch { tee -file $log [list detailed_route -output_drc $reports/7_resize_drc.rpt -verbose 1] } message]} {
  set channel [open $log]; set text [read $channel]; close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    error "resize: detailed routing stopped: $message"
  }
  # the router prints the name as the database holds it, with the brackets of a bus bit escaped
  if {$pin_name in $access_pins} { error "resize: $pin_name is still without access after its net lost its wires" }
  set channel [open $access_file a]; puts $channel $pin_name; close $channel
  puts "resize: routing stopped on $pin_name without access; named in $access_file for the next session"
  exit 3
}
set markers [detailed_route_num_drvs]
puts "resize: detailed route left $markers violations"
if {$markers} { error "resize: detailed routing left $markers violations" }

check_supplies
write_db $::env(BUILD_DIR)/7_resize.odb
