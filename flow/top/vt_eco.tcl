# Top Vt ECO on a routed and extracted database: threshold-voltage swaps only, no wire changes
# VT_FROM names the routed database and its extraction (6_eco, 6_eco2 or 6_eco3); the stage writes 6_vt.odb.
# The kit draws the LVT, RVT and SLVT flavours of a cell alike but for the implant layers, so a swap moves no pin: the
# routed wires stay, and the extraction of VT_FROM still holds for the swapped database. The stage refuses a swap whose
# cell outline or pin shapes differ, and writes no wire.

set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
set vt_from $::env(VT_FROM)
open_checkpoint $::env(BUILD_DIR)/$vt_from.odb
set views $::env(VIEWS_DIR)
set ram_lib $kit/lib/NLDM/fakeram_256x64.lib
read_macro_liberty [dict create SS $ram_lib FF $ram_lib]
read_macro_liberty [dict create SS $views/dre_tile_ss.lib FF $views/dre_tile_ff.lib]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/extract.tcl
read_routed_spef $::env(BUILD_DIR)/$vt_from.spef
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# setup is repaired to this margin at SS in func, which covers the difference between this extraction and sign-off's
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 8.0}]
# no swap stays on a path whose hold at FF, in the flow mode (test controls free), falls under this floor
set hold_floor [expr {[info exists ::env(VT_HOLD_FLOOR)] ? $::env(VT_HOLD_FLOOR) : 4.0}]

proc report_slack {label} {
  foreach mode {func shift} {
    read_constraints $::env(TOP_SDC) $mode
    puts [format "vt_eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $label $mode \
      [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
  }
}
report_slack "before the swaps"

# the clock tree's buffers keep their Vt: the tree was balanced on them
# Clock gates may be swapped: their enable is a data endpoint, and a trial on the grid ECO's database left the enables of
# gen_tile_clock[3] and the skid gate as the worst endpoints once every data cell before them was SLVT. A faster gate
# also clocks its registers a few ps earlier, which the setup passes and the hold check below both time.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict set clock_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
}

# the same cell in the next faster flavour, if the kit has it with the same outline and pins
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
proc same_layout {from to} {
  set db [ord::get_db]
  set a [$db findMaster $from]
  set b [$db findMaster $to]
  if {$a eq "NULL" || $b eq "NULL"} { return 0 }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  set pins_a [lsort [lmap m [$a getMTerms] { $m getName }]]
  set pins_b [lsort [lmap m [$b getMTerms] { $m getName }]]
  if {$pins_a ne $pins_b} { return 0 }
  foreach name $pins_a {
    set shapes_a {}
    foreach mpin [[$a findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] { lappend shapes_a [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set shapes_b {}
    foreach mpin [[$b findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] { lappend shapes_b [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    if {[lsort $shapes_a] ne [lsort $shapes_b]} { return 0 }
  }
  return 1
}
proc faster_master {master} {
  foreach {from to} $::faster {
    if {[string match *$from $master]} {
      set target [string range $master 0 end-[string length $from]]$to
      if {[same_layout $master $target]} { return $target }
      return ""
    }
  }
  return ""
}

# swap the cells of the worst paths to a faster Vt, clock gates and launching registers included, until every path at SS
# in func has the margin or no cell is left to swap
proc swap_for_setup {margin} {
  read_constraints $::env(TOP_SDC) func
  set swaps 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} break
    set cells [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [$pin instance]
        if {[catch {get_property $cell ref_name} master]} continue
        set name [get_full_name $cell]
        if {[dict exists $::clock_cells $name] || [dict exists $::banned $name]} continue
        if {[regexp {^(TIE|fakeram|dre_tile)} $master]} continue
        dict set cells $name $master
      }
    }
    set pass_swaps 0
    dict for {name master} $cells {
      set target [faster_master $master]
      if {$target eq ""} continue
      if {![dict exists $::original $name]} { dict set ::original $name $master }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
      incr pass_swaps
    }
    incr swaps $pass_swaps
    puts [format "vt_eco: pass %d, %d endpoints under %.1f ps, %d cells swapped, setup WNS %.1f ps" \
      $pass [llength $ends] $margin $pass_swaps [sta::worst_slack -max -corner SS]]
    if {$pass_swaps == 0} break
  }
  return $swaps
}

# take back every swap on a path whose hold comes under the floor, in the flow mode (scan shift paths included)
# A cell taken back is not swapped again.
proc take_back_for_hold {floor} {
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  set restored 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set taken {}
    foreach end [find_timing_paths -path_delay min -corner FF -group_path_count 500 -endpoint_path_count 1 -slack_max $floor] {
      foreach pin [[$end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $::original $name]} { dict set taken $name 1 }
      }
    }
    if {![dict size $taken]} break
    foreach name [dict keys $taken] {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::original $name]] 0]
      dict unset ::original $name
      dict set ::banned $name 1
      incr restored
    }
    puts [format "vt_eco: hold pass %d, %d swaps taken back (%s%s), hold WNS %.1f ps at FF" $pass [dict size $taken] \
      [join [lrange [dict keys $taken] 0 4] {, }] [expr {[dict size $taken] > 5 ? ", ..." : ""}] [sta::worst_slack -min -corner FF]]
  }
  return $restored
}

set ::original [dict create]
set ::banned [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set swaps [swap_for_setup $setup_margin]
  set restored [take_back_for_hold $hold_floor]
  puts "vt_eco: round $round, $swaps swaps, $restored taken back for hold; [dict size $::original] cells stay swapped"
  if {$restored == 0} break
}
# slow the paths that still come under the floor at FF in the flow mode
# The first cell of such a path, after its launch clock, that is not RVT yet and was not swapped above moves to the next
# slower Vt, where the worst setup slack through that pin keeps 25 ps at SS in func.
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slowed 0
set ::slow_from [dict create]
set ::kept [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  set candidates {}
  foreach end [find_timing_paths -path_delay min -corner FF -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_floor] {
    # the data part of the path starts at the launching register's clock pin or at a port
    set pins [[$end path] pins]
    set path_pins {}
    set data [expr {[get_property [lindex $pins 0] is_clock] ? 0 : 1}]
    foreach pin $pins {
      if {!$data && [get_property $pin is_register_clock]} { set data 1 }
      if {$data} { lappend path_pins [get_full_name $pin] }
    }
    lappend candidates $path_pins
  }
  if {![llength $candidates]} break
  # the paths are read in full first, since a slack query or a swap invalidates them
  read_constraints $::env(TOP_SDC) func
  set chosen [dict create]
  foreach path_pins $candidates {
    foreach pin_name $path_pins {
      set pin [get_pins -quiet $pin_name]
      if {![llength $pin]} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(TIE|ICG|fakeram|dre_tile)} $master]} continue
      set name [get_full_name $cell]
      if {[dict exists $::clock_cells $name] || [dict exists $::original $name] || [dict exists $chosen $name]} continue
      if {[dict exists $::kept $name]} continue
      if {[string match *_ASAP7_75t_R $master]} continue
      set slack [get_property $pin slack_max]
      if {$slack eq "INF" || $slack < 25} continue
      dict set chosen $name $master
      break
    }
  }
  set pass_slowed 0
  dict for {name master} $chosen {
    foreach {from to} $slower {
      if {[string match *$from $master]} {
        set target [string range $master 0 end-[string length $from]]$to
        if {[same_layout $master $target]} {
          dict set ::original $name $master
          dict set ::slow_from $name $master
          replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
          incr pass_slowed
        }
        break
      }
    }
  }
  # a slowed cell on a path at SS in func under the setup margin is set back and not slowed again
  # Several cells of one setup path can be slowed in a pass, each against the slack read before the pass.
  set back {}
  foreach end [find_timing_paths -path_delay max -corner SS -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $::slow_from $name]} { dict set back $name 1 }
    }
  }
  foreach name [dict keys $back] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::slow_from $name]] 0]
    dict unset ::slow_from $name
    dict unset ::original $name
    dict set ::kept $name 1
    incr pass_slowed -1
  }
  if {[dict size $back]} { puts "vt_eco: [dict size $back] slowed cells set back for setup" }
  incr slowed $pass_slowed
  read_constraints $::env(TOP_SDC) flow
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts [format "vt_eco: hold repair pass %d, %d paths under %.1f ps, %d cells slowed, hold WNS %.1f ps at FF" $pass \
    [llength $candidates] $hold_floor $pass_slowed [sta::worst_slack -min -corner FF]]
  if {$pass_slowed == 0} break
}
puts "vt_eco: $slowed cells on paths under the hold floor swapped to a slower Vt"

set channel [open $reports/6_vt_swaps.txt w]
dict for {name master} $::original { puts $channel "$name [get_property [get_cells $name] ref_name] from $master" }
close $channel

report_slack "after the swaps"
read_constraints $::env(TOP_SDC) func
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  -corner SS > $reports/6_vt_setup.rpt
read_constraints $::env(TOP_SDC) flow
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner FF > $reports/6_vt_hold.rpt

# a swap moves no cell and changes no wire
check_placement -verbose
check_supplies
write_db $::env(BUILD_DIR)/6_vt.odb
