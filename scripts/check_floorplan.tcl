# Tile floorplan and scan check

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set failures 0
proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

read_db [setting CHECK_ODB ""]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# aspect of the outline
set aspect [setting CHECK_ASPECT 1.6]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$width / $height}]
verdict [expr {abs($ratio / $aspect - 1.0) <= 0.02}] \
  [format "aspect %.4f (%.3f x %.3f um), wanted %.2f within 2%%" $ratio $width $height $aspect]

# utilization of the core by cells and taps, fill left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "INFO utilization %.1f%% (%.1f um2 of cells in %.1f um2 of core), final target %s%%" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [setting CHECK_UTIL_TARGET 58]]

# final utilization within a band around the target
# Only the routed tile is held to it, because placement comes before the tree and hold repair.
set band [setting CHECK_UTIL_BAND ""]
if {$band ne ""} {
  lassign $band low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %s%% to %s%%" $utilization $low $high]
}

# signal pins on the top edge, on vertical layers no higher than the top layer
set top_layer [$tech findLayer [setting CHECK_TOP_LAYER M6]]
set top_level [$top_layer getRoutingLevel]
set misplaced {}
set pins 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  incr pins
  set boxes {}
  foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {![llength $boxes]} { lappend misplaced "[$port getName] has no pin shape"; continue }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$box yMax] != [$die yMax] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
      lappend misplaced "[$port getName] is not on the top edge"
    } elseif {[$layer getRoutingLevel] > $top_level || [$layer getDirection] ne "VERTICAL"} {
      lappend misplaced "[$port getName] is on [$layer getName]"
    }
  }
}
foreach line [lrange $misplaced 0 9] { puts "  $line" }
verdict [expr {$pins > 0 && ![llength $misplaced]}] "$pins signal pins on the top edge on vertical layers up to [$top_layer getName]"

# signal wiring and guides no higher than the top layer
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} { lappend high "[$net getName] guide on [[$guide getLayer] getName]"; break }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] wire on [$layer getName]"; break }
    }
  }
}
foreach line [lrange $high 0 9] { puts "  $line" }
verdict [expr {![llength $high]}] "signal wires and guides up to [$top_layer getName]"

# expected chain count
if {[setting CHECK_CHAINS ""] ne ""} {
  set chains $::env(CHECK_CHAINS)
} else {
  set package [setting CHECK_PACKAGE rtl/dre_pkg.sv]
  set text [read [set channel [open $package]]]
  close $channel
  if {![regexp {localparam\s+int\s+TILE_SCAN_CHAINS\s*=\s*(\d+)\s*;} $text -> chains]} {
    error "TILE_SCAN_CHAINS not found in $package"
  }
}

# follow a net through buffers and inverters to scan inputs and scan outputs
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found port [$port getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found flop $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

# trace each chain from scan_in to scan_out
set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set plain [lmap inst [$block getInsts] { expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set lengths {}
set chained {}
set broken {}
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "scan_in\[$k\] is missing"; continue }
  set loads [scan_loads [$port getNet]]
  set length 0
  while {1} {
    if {[llength $loads] != 2} { lappend broken "chain $k forks or stops after $length flops: $loads"; break }
    lassign $loads kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} { lappend broken "chain $k ends at $item" }
      break
    }
    if {[dict exists $chained [$item getId]]} { lappend broken "chain $k meets [$item getName] twice"; break }
    dict set chained [$item getId] $k
    incr length
    set output [$item findITerm QN]
    if {[$output getNet] eq "NULL"} { lappend broken "chain $k stops at [$item getName]"; break }
    set loads [scan_loads [$output getNet]]
  }
  lappend lengths $length
  puts "INFO chain $k: $length flops"
}
foreach line [lrange $broken 0 9] { puts "  $line" }
set unchained [expr {[llength $flops] - [dict size $chained]}]
verdict [expr {![llength $broken] && [llength $lengths] == $chains && [tcl::mathfunc::min {*}$lengths] > 0}] \
  "$chains scan chains from scan_in to scan_out"
verdict [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "chain lengths $lengths differ by at most one"
verdict [expr {$unchained == 0 && ![llength $plain]}] \
  "[llength $flops] scan flops, $unchained outside a chain, [llength $plain] without scan"

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
