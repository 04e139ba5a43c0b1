# Tile timing ECO on the routed database

set ::flow_corners {SS FF}
source $::env(FLOW_DIR)/common/setup.tcl
# ECO_FROM names the routed database and its SPEF (7_route, or 7_resize for the round after the resize stage), ECO_OUT
# the database written.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "7_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "7_eco"}]
open_checkpoint $::env(BUILD_DIR)/$eco_from.odb
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) func
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# time on the routed tile's extraction, made in a session of its own
source $::env(FLOW_DIR)/common/extract.tcl
read_routed_spef $::env(BUILD_DIR)/$eco_from.spef
proc report_slack {label} {
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $label \
    [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
}
report_slack "before the ECO"

# keep the clock tree on the Vt it was built with
# The tree stage builds every clock buffer in LVT. An earlier version of the hold step below took the first cells of a
# hold path, which are the launch clock's buffers, and slowed some of them to RVT on one branch and not on another (90
# in the resized tile); the flow read the tile's hold at -4.9 ps after such a round (run tile-10-resize). Clock buffers
# in RVT are now set back to LVT, and this step never swaps one. SLVT clock buffers are kept: the resize stage puts the
# buffers above late port registers in SLVT, and this step, run again after it, set its 13 back in a first try.
set ::clock_cells [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    # keyed by the database's name, and by the timer's, which has no escapes before a bus bit's brackets
    set name [[$iterm getInst] getName]
    set master [[[$iterm getInst] getMaster] getName]
    dict set ::clock_cells $name $master
    dict set ::clock_cells [string map {\\ {}} $name] $master
  }
}
set restored_clock 0
set clock_count 0
dict for {name master} $::clock_cells {
  if {[string first \\ $name] < 0 && [string first \[ $name] >= 0} continue
  incr clock_count
  if {[regexp {^ICG} $master]} continue
  if {[regexp {^(\S+)_ASAP7_75t_R$} $master -> base]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    incr restored_clock
  }
}
puts "eco: $clock_count clock tree cells, $restored_clock set back to LVT"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner SS \
  > $reports/${eco_out}_setup_before.rpt

# swap the cells of paths within the margin to a faster Vt
# RVT goes to LVT and LVT to SLVT. The kit draws the three Vts of a cell alike but for the implant, so the routed wires
# stay as they are and the extracted parasitics still hold. The resizer was tried first: with buffering it stopped on the
# routed tile's guides (RSZ-0074), and sizing alone crashed in the router's callback, so the swap is done here. The
# margin covers the difference between this extraction and sign-off's.
set margin 10
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps 0
set ::original [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set ends [find_timing_paths -path_delay max -corner SS -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} break
  set cells [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      # a port's pin belongs to the top instance, which has no cell
      set cell [$pin instance]
      if {[catch {get_property $cell ref_name} master]} continue
      if {[regexp {^(DFF|SDF|ICG|DLL|TIE)} $master]} continue
      if {[dict exists $::clock_cells [get_full_name $cell]]} continue
      dict set cells [get_full_name $cell] $master
    }
  }
  set round_swaps 0
  dict for {name master} $cells {
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set target [string range $master 0 end-[string length $from]]$to
        set lib_cell [get_lib_cells */$target]
        if {[llength $lib_cell]} {
          if {![dict exists $::original $name]} { dict set ::original $name $master }
          replace_cell [get_cells $name] [lindex $lib_cell 0]
          incr round_swaps
        }
        break
      }
    }
  }
  incr swaps $round_swaps
  puts [format "eco round %d: %d endpoints within %d ps, %d cells swapped, setup WNS %.1f ps" \
    $round [llength $ends] $margin $round_swaps [sta::worst_slack -max -corner SS]]
  if {$round_swaps == 0} break
}
puts "eco: $swaps cells swapped to a faster Vt"

# swap the drivers of slow transitions to a faster Vt
# Sign-off's extraction of the rebuilt tile found 59 pins at SS over the kit's 320 ps (up to 352.5 ps). Pins within
# 20 ps of the limit count, and each round swaps their nets' drivers.
proc swap_faster {name} {
  set master [get_property [get_cells $name] ref_name]
  foreach {from to} $::faster {
    if {[string match *$from $master]} {
      set lib_cell [get_lib_cells */[string range $master 0 end-[string length $from]]$to]
      if {![llength $lib_cell]} { return 0 }
      if {![dict exists $::original $name]} { dict set ::original $name $master }
      replace_cell [get_cells $name] [lindex $lib_cell 0]
      return 1
    }
  }
  return 0
}
set_max_transition 300 [current_design]
set slew_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  tee -quiet -variable said { report_check_types -max_slew -violators -corner SS }
  set drivers [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $said] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    foreach driver_pin $driver {
      set cell [get_cells -of_objects $driver_pin]
      if {[regexp {^(DFF|SDF|ICG|DLL|TIE)} [get_property $cell ref_name]]} continue
      if {[dict exists $::clock_cells [get_full_name $cell]]} continue
      dict set drivers [get_full_name $cell] 1
    }
  }
  set round_swaps 0
  foreach name [dict keys $drivers] { incr round_swaps [swap_faster $name] }
  incr slew_swaps $round_swaps
  puts "eco slew round $round: [dict size $drivers] drivers of slow pins, $round_swaps swapped"
  if {$round_swaps == 0} break
}
puts "eco: $slew_swaps drivers swapped for slew"

# take back the swaps on paths that come near hold at FF
# Sign-off read the routed tile's hold 2.2 ps worse than this extraction (+1.5 against +3.7 ps), and at a floor of 4 ps
# one scan input path still missed by 0.17 ps (signoff-tile-03). Flat timing of a block inside its top reads hold 4 to
# 6 ps worse than the block alone, so the floor is 10 ps.
set hold_floor 10
set restored 0
set taken {}
foreach end [find_timing_paths -path_delay min -corner FF -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_floor] {
  foreach pin [[$end path] pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::original $name]} { dict set taken $name 1 }
  }
}
foreach name [dict keys $taken] {
  replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::original $name]] 0]
  dict unset ::original $name
  incr restored
}
puts "eco: $restored swaps taken back for hold"

# slow the paths that still come near hold at FF
# The first cell on such a path that is not RVT yet moves to a slower Vt, where its own worst setup slack at SS keeps
# 25 ps. Sign-off read a scan input's hold 1.4 ps worse than this extraction (-0.3 against +1.1 ps). At a guard of 50 ps
# the LVT input buffer of scan_in[1] was left, and that path missed hold by 0.17 ps (signoff-tile-03).
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set slowed 0
set candidates {}
foreach end [find_timing_paths -path_delay min -corner FF -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_floor] {
  set path_pins {}
  foreach pin [[$end path] pins] { lappend path_pins [get_full_name $pin] }
  lappend candidates $path_pins
}
# the paths are read in full first, since a slack query or a swap invalidates them
set chosen {}
foreach path_pins $candidates {
  foreach pin_name $path_pins {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF|ICG|DLL|TIE)} $master]} continue
    set name [get_full_name $cell]
    if {[dict exists $::clock_cells $name]} continue
    if {[dict exists $::original $name] || [dict exists $chosen $name]} continue
    if {[string match *_ASAP7_75t_R $master]} continue
    if {[get_property $pin slack_max] < 25} continue
    dict set chosen $name $master
    break
  }
}
dict for {name master} $chosen {
  foreach {from to} $slower {
    if {[string match *$from $master]} {
      set lib_cell [get_lib_cells */[string range $master 0 end-[string length $from]]$to]
      if {[llength $lib_cell]} {
        dict set ::original $name $master
        replace_cell [get_cells $name] [lindex $lib_cell 0]
        incr slowed
      }
      break
    }
  }
}
puts "eco: $slowed cells on near hold paths swapped to a slower Vt"
report_slack "after the ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -corner SS \
  > $reports/${eco_out}_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner FF \
  > $reports/${eco_out}_hold_after.rpt

check_placement -verbose
check_supplies
write_db $::env(BUILD_DIR)/$eco_out.odb
