# Shared procedures of the top's ECO stages (eco.tcl and skew_eco.tcl)
# For route_and_time the caller sets block, reports, eco_out, access_file, access_pins and ::eco_keepoff.

# the notch's lower left corner, from its obstruction on M4
proc notch_box {} {
  set block [ord::get_db_block]
  set m4 [[ord::get_db_tech] findLayer M4]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m4} continue
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { return [list [$box xMin] [$box yMin]] }
  }
  error "eco: no notch obstruction on M4 found"
}

# setup at SS and hold at FF in func and shift; the session is left in func
proc report_slack {label} {
  foreach mode {func shift} {
    read_constraints $::env(TOP_SDC) $mode
    puts [format "timing %s, %s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" $label $mode \
      [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
      [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
  }
  read_constraints $::env(TOP_SDC) func
}

proc route_and_time {} {
  global block reports eco_out access_file access_pins
  # with ::eco_keepoff set (rounds 2 and 3): keep-off strips on the horizontal layers M4 and M6 along the notch's left
  # edge while the router works
  # Run top-09-build's route and round 1 both left one M4 marker there: a wire end 61 nm from the notch's obstruction
  # (net14720, at x 155.459 um), where the router's 57 passes did not move it. With a strip on M4 alone, the first run of
  # this round left the same net's marker on M6 instead. The strips, 0.12 um wide, keep the ends of horizontal wires off
  # that edge (M2 is left free for the pins of the cells along the edge); they are taken away before the database is
  # written, so the notch stays as the floorplan drew it. The third run put strips on M3 to M7: the vertical layers' strips
  # took the track next to the edge out of the trunk channel, the router stood at 72 markers from its 5th pass on (the
  # first run: 5), and its stubborn-tiles pass ran out of memory (48.9 GB, the machine's 47). Vertical wires run along the
  # edge and end on none of it, so M3, M5 and M7 keep that track.
  set keepoff {}
  if {$::eco_keepoff} {
    lassign [notch_box] notch_x notch_y
    set die [$block getDieArea]
    foreach name {M4 M6} {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend keepoff [odb::dbObstruction_create $block $layer [expr {$notch_x - 120}] $notch_y $notch_x [$die yMax]]
    }
    puts "eco: keep-off strips on M4 and M6 at x [expr {$notch_x - 120}] to $notch_x, y $notch_y to [$die yMax]"
  }

  # route the touched nets in detail
  # A stop on pins without access names every such pin in the access file, and ends the session with code 3. Round 1's
  # first resumed route of run top-14-build stopped so on two scan inputs at the start of its 2nd pass, after 3,581 s.
  set log $reports/${eco_out}_route.log
  if {[catch { tee -file $log [list detailed_route -output_drc $reports/${eco_out}_drc.rpt -verbose 1] } message]} {
    set channel [open $log]; set text [read $channel]; close $channel
    set pin_names [lmap {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] { set name }]
    if {![llength $pin_names]} {
      error "eco: detailed routing stopped: $message"
    }
    foreach pin_name $pin_names {
      if {$pin_name in $access_pins} { error "eco: $pin_name is still without access after its net lost its wires" }
    }
    set channel [open $access_file a]; puts $channel [join $pin_names \n]; close $channel
    puts "eco: routing stopped on [llength $pin_names] pins without access ([join $pin_names {, }]); named in $access_file\
      for the next session"
    exit 3
  }
  puts "detailed route: [detailed_route_num_drvs] violations"
  foreach strip $keepoff { odb::dbObstruction_destroy $strip }

  check_supplies
  write_db $::env(BUILD_DIR)/$eco_out.odb

  # time the result on a fresh extraction, once the database is written
  extract_routed $::env(BUILD_DIR)/$eco_out.spef
  report_slack "after the ECO"
}

# the nets of the pins that an earlier attempt's router found without access lose their wires
# The router's incremental passes can stop on a pin without an access point (DRT-1231) on a net that kept its wires, as
# on the tile's resize stage. Such a net's wires come off, and the stage runs again in a new session.
proc access_nets {access_file} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  if {[file exists $access_file]} {
    set channel [open $access_file]; set pins [split [string trim [read $channel]] \n]; close $channel
  }
  foreach pin_name $pins {
    if {$pin_name eq ""} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: $access_file names $pin_name, which is not in the top" }
    set name [[[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet] getName]
    if {$name ni $nets} { lappend nets $name }
    puts "eco: wires of $name come off, for $pin_name"
  }
  return [list $pins $nets]
}

# the routed nets on the registers' scan inputs
# Round 1's resumed routes of run top-14-build stopped three times on an SI pin of an SDFHx1 whose net had kept its wires
# (DRT-1231 at the start of, or during, the router's 2nd pass, after about 3,500 s each). Each such net was driven by a
# hold buffer of the clock-tree stage and kept its wires through the round's edits; one of the three lay next to none of
# the round's new or moved cells. A resumed route therefore takes the wires off every scan-input net that still has them
# (9,310 of 49,598 routed nets in that checkpoint), and routes them again on their guides; so does every round.
proc routed_scan_input_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
  }
  puts "eco: [dict size $nets] routed scan-input nets lose their wires"
  return [dict keys $nets]
}

proc escape_name {name} { return [string map {[ \\[ ] \\]} $name] }

# the next larger cell of the same family and threshold voltage, or "" when there is none that may be used
proc next_size {cell_name} {
  if {![regexp {^([A-Za-z0-9]+?)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $cell_name -> family size vt]} { return "" }
  set area [get_property [lindex [get_lib_cells */$cell_name] 0] area]
  set best ""; set best_area 0
  foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell dont_use]} continue
    if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} continue
    set a [get_property $lib_cell area]
    if {$a > $area && ($best eq "" || $a < $best_area)} { set best $name; set best_area $a }
  }
  return $best
}

# pins over the slew limit at SS
proc slew_violator_pins {} {
  tee -variable text -quiet {report_check_types -max_slew -violators -corner SS}
  return [lsort -unique [lmap {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] { set pin }]]
}

# drivers of the nets whose pins are over the slew limit at SS
proc slew_violator_drivers {} {
  set drivers {}
  set pins 0
  foreach pin [slew_violator_pins] {
    incr pins
    set sta_pin [get_pins -quiet [escape_name $pin]]
    if {![llength $sta_pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [list $pins [lsort -unique $drivers]]
}

proc size_for_slew {eco_spef {passes 3}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [slew_violator_drivers] pins drivers
    puts "eco: slew pass $pass: $pins pins over the limit at SS, [llength $drivers] drivers"
    if {!$pins} return
    set sized 0
    foreach driver $drivers {
      set cell [get_cells [escape_name $driver]]
      set next [next_size [get_name [get_lib_cells -of_objects $cell]]]
      if {$next eq ""} continue
      if {[catch {replace_cell $cell $next}]} continue
      incr sized
    }
    puts "eco: slew pass $pass: $sized drivers sized up"
    if {!$sized} return
    read_routed_spef $::env(BUILD_DIR)/$eco_spef
  }
}
