# Tile views for the top

set tile_db $::env(TILE_DB)
set views $::env(VIEWS_DIR)
set view $::env(TILE_VIEW)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $views
set_thread_count $::env(THREADS)
suppress_message STA 1212

read_db $tile_db
set block [ord::get_db_block]
if {[$block getName] ne "dre_tile"} { error "$tile_db holds [$block getName], not dre_tile" }
set dbu [$block getDbUnitsPerMicron]
set outline [$block getDieArea]
puts [format "tile_views: %s, outline %.3f x %.3f um, view %s" $tile_db \
  [expr {double([$outline dx]) / $dbu}] [expr {double([$outline dy]) / $dbu}] $view]

# check the pins before writing the abstract
# The top places each tile with its pins toward a spine channel, so a pin off the top edge is a floorplan error.
proc check_pins {block outline} {
  set bad {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M8"} { dict incr supplies $name }
        }
      }
      continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend bad "$name has no pin shape"; continue }
    foreach bpin $bpins {
      set box [$bpin getBBox]
      if {[$box yMax] != [$outline yMax]} { lappend bad "$name is not on the top edge" }
    }
  }
  foreach supply {VDD_SW VSS} {
    if {![dict exists $supplies $supply]} { lappend bad "$supply has no pin on M8" }
  }
  if {[llength $bad]} { error "tile pins:\n[join [lrange $bad 0 19] \n]\n([llength $bad] in all)" }
  puts "tile_views: every signal pin on the top edge, VDD_SW and VSS on M8"
}

# write the LEF view, and the tile's shapes on the layers that the top may route over it
# Every layer but the open ones is one obstruction over the whole tile. The open layers have no obstruction in the LEF:
# the global router merges all of a block's obstructions on a layer into one box (so M7 straps 5.4 um apart read as a
# full cover, run top-03-route), so their shapes go into dre_tile_open_shapes.csv instead, in the tile's coordinates,
# and the top turns them into obstructions of its own at each tile. Each open routing layer also blocks the cut layer
# above it under its shapes, so that no via of the top lands next to a strap's via.
proc lef_obstructions {text} {
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} { error "LEF view has no OBS section" }
  set rects {}
  set layer {}
  foreach line [split [string range $text $start end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s} $line]} {
      dict lappend rects $layer [string trim $line]
    }
  }
  return $rects
}

proc write_lef_open_above {lef shapes_file open_layers} {
  set detailed $lef.detailed
  write_abstract_lef -bloat_occupied_layers $lef
  write_abstract_lef -bloat_factor 0 $detailed
  set channel [open $lef]; set covered [read $channel]; close $channel
  set channel [open $detailed]; set shapes [lef_obstructions [read $channel]]; close $channel
  file delete $detailed
  set tech [ord::get_db_tech]
  set obs "  OBS\n"
  set csv [open $shapes_file w]
  puts $csv "layer,x0,y0,x1,y1"
  set written {}
  dict for {layer rects} [lef_obstructions $covered] {
    if {$layer ni $open_layers} {
      append obs "    LAYER $layer ;\n     [join $rects "\n     "]\n"
      continue
    }
    if {![dict exists $shapes $layer]} { error "the tile has no shapes on open layer $layer" }
    set above [[$tech findLayer $layer] getUpperLayer]
    set layers [list $layer]
    if {$above ne "NULL" && [$above getType] eq "CUT"} { lappend layers [$above getName] }
    foreach rect [dict get $shapes $layer] {
      if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $rect -> x0 y0 x1 y1]} { error "unreadable LEF shape: $rect" }
      foreach name $layers { puts $csv "$name,$x0,$y0,$x1,$y1" }
    }
    dict set written $layer [llength [dict get $shapes $layer]]
  }
  close $csv
  foreach layer $open_layers {
    if {![dict exists $written $layer]} { error "open layer $layer is not among the tile's obstructions" }
  }
  set start [string first "\n  OBS\n" $covered]
  set end [string first "\n  END\nEND dre_tile" $covered]
  if {$end < $start} { error "LEF view: cannot find the end of the OBS section" }
  set text "[string range $covered 0 $start]$obs[string range $covered [expr {$end + 1}] end]"
  set channel [open $lef w]; puts -nonewline $channel $text; close $channel
  puts "tile_views: wrote $lef without obstructions on [join $open_layers {, }], and $shapes_file:\
    [join [lmap {l n} $written {format "%s %d shapes" $l $n}] {, }]"
}

if {$view eq "lef"} {
  check_pins $block $outline
  write_lef_open_above $views/dre_tile.lef $views/dre_tile_open_shapes.csv $::env(TILE_OPEN_LAYERS)
  exit
}

# read one corner only
# With several corners loaded, every view gets the slow clock-to-output, which hides hold at the top.
set corner [string toupper $view]
if {$corner ni {SS TT FF}} { error "TILE_VIEW is lef, ss, tt or ff, not $view" }
# The kit has a second SIMPLE library at FF (250407): take the releases that sign-off reads.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}

# clock the tile alone, with no driving cell
# A driving cell on the clock port would be counted into every arc of the model.
create_clock -name clk -period 888 [get_ports clk]
set loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set tree_built [expr {$loads <= 8}]
if {$tree_built} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

# the edge that the top's clock gate gives the tile's clock pin
# The gate (ICGx1) drives the pin and the tile's first clock wires: flat timing of sign-off run 04's data read a 115.9 ps
# edge at u_tile_3's pin at SS and 53.8 ps at u_tile_1's at FF. TT is not timed flat; its figure lies halfway between.
# An edge, unlike a driving cell, adds no delay of its own to the model's arcs.
set clock_edges {SS 115.9 TT 84.9 FF 53.8}
set_input_transition [dict get $clock_edges $corner] [get_ports clk]
puts "tile_views: clk port drives $loads pins, clock [expr {$tree_built ? "propagated" : "ideal"}]"

# take parasitics from the routed tile's extraction, the file that the tile's sign-off reads
# Extracted in this session instead (extract_parasitics after define_process_corner), the FF view read the registers'
# mean clock arrival as 128.2 ps where the tile's final SPEF gives 166.6 ps, and its hold constraints 20 to 30 ps short:
# flat timing of sign-off run 04's data then found -27.7 ps of hold into u_tile_1 that the top alone read as +15.8 ps.
source $kit/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  if {![info exists ::env(TILE_SPEF)] || ![file exists $::env(TILE_SPEF)]} { error "tile_views: a routed tile needs TILE_SPEF" }
  read_spef $::env(TILE_SPEF)
  puts "tile_views: parasitics from $::env(TILE_SPEF)"
} else {
  estimate_parasitics -placement
  puts "tile_views: parasitics estimated from placement"
}

# record the registers' mean clock arrival for the top's tree
# The top taps each tile's clock early by this much, so that the tile's registers line up with its own.
if {$tree_built} {
  source /opt/signoff/sdc.tcl
  set latency [mean_clock_arrival clk]
  set channel [open $views/dre_tile_latency_$view.txt w]
  puts $channel [format %.2f $latency]
  close $channel
  puts [format "tile_views: registers' mean clock arrival %.1f ps" $latency]
}

set lib $views/dre_tile_$view.lib
write_timing_model -library_name dre_tile_$view -cell_name dre_tile $lib

# compare the model's pins with the tile's ports
# The session keeps the model's library in memory, so the file itself is read as text.
set text [read [set channel [open $lib]]]
close $channel
set modelled [lmap {whole name} [regexp -all -inline {pin\("([^"]+)"\)} $text] { set name }]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $modelled} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "$lib lacks [llength $missing] ports, first [lrange $missing 0 4]" }
puts "tile_views: wrote $lib, [llength $modelled] pins, every port present"
