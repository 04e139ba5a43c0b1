# Static drop of the top

# Run it on a copy of a placed or routed database of the top, never on a stage's own file:
#   IR_DB=... IR_POWER=build/signoff/kuching_dre/power/instances.tsv IR_SOURCES=build/kuching_dre/sources.csv \
#   IR_OUT=... openroad -no_init -exit -threads 4 scripts/top_ir.tcl
# Sign-off judges the drop at the workload's power, so IR_LOAD is 1.0 unless set.
# Load no Liberty in this session. With Liberty loaded, the solver takes the RC estimate's figures per um as
# ohms per square and reads about 20 times too deep.

foreach name {IR_DB IR_POWER IR_SOURCES IR_OUT} {
  if {![info exists ::env($name)]} { error "top_ir: set $name" }
}
foreach name {IR_DB IR_POWER IR_SOURCES} {
  if {![file exists $::env($name)]} { error "top_ir: no file $::env($name) ($name)" }
}
proc setting {name default} { return [expr {[info exists ::env($name)] ? $::env($name) : $default}] }
set load [setting IR_LOAD 1.0]
set limit_pct [setting IR_LIMIT_PCT 1.6]
set tile_mw [setting IR_TILE_MW 10.189]
set sram_mw [setting IR_SRAM_MW 0.75]
set nets [setting IR_NETS {VDD VSS VDD_SW}]
set volts 0.7
set out $::env(IR_OUT)
file mkdir $out

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "top_ir: $::env(IR_DB) at $load times the workload, limit $limit_pct%"

# set the kit's sheet and cut resistances
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# read the workload's power of each instance
set watts {}
set channel [open $::env(IR_POWER)]
gets $channel
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
}
close $channel

# scale the cells that this database shares with the report up to the report's cell total
# Buffers of the clock tree and of repair exist only in later databases, so their power is spread over the rest.
set report_cells 0.0
dict for {name entry} $watts {
  lassign $entry master power
  if {$master ni {fakeram_256x64 dre_tile}} { set report_cells [expr {$report_cells + $power}] }
}
set matched_cells 0.0
set matched 0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "dre_tile"} {
    lappend macros $inst [expr {$tile_mw * 1e-3}]
  } elseif {$master eq "fakeram_256x64"} {
    if {![dict exists $watts $name]} { error "top_ir: no power for SRAM $name" }
    lappend macros $inst [expr {[lindex [dict get $watts $name] 1] + $sram_mw * 1e-3}]
  } elseif {[dict exists $watts $name]} {
    set power [lindex [dict get $watts $name] 1]
    set matched_cells [expr {$matched_cells + $power}]
    incr matched
    lappend cells $inst $power
  }
}
if {$matched_cells <= 0.0} { error "top_ir: no cell of the database is in $::env(IR_POWER)" }
set scale [expr {$report_cells / $matched_cells}]
puts [format "top_ir: %d cells matched, %.2f of %.2f mW, scaled by %.3f" \
  $matched [expr {1e3 * $matched_cells}] [expr {1e3 * $report_cells}] $scale]
set total 0.0
foreach {inst power} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$load * $scale * $power}]
  set total [expr {$total + $scale * $power}]
}
foreach {inst power} $macros {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$load * $power}]
  puts [format "top_ir: %s %.3f mW" [$inst getName] [expr {1e3 * $power}]]
}
puts [format "top_ir: cells %.2f mW, before the factor of %s" [expr {1e3 * $total}] $load]

# read the bump feed points
set sources {}
set channel [open $::env(IR_SOURCES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] net layer x y
  dict lappend sources $net [list $layer $x $y]
}
close $channel

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VDD_SW -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# solve each net fed at its bumps alone
# The solver feeds a net over all of its pins, so the M9 pins that pdngen made become plain wires and the feed points
# (1.2 um squares, as in sign-off) become the net's only pin.
set failed {}
foreach name $nets {
  if {![dict exists $sources $name]} { error "top_ir: no feed point of $name in $::env(IR_SOURCES)" }
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net ir_source] }
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $sources $name] {
    lassign $source layer x y
    set x [expr {int(round($x * $dbu))}]
    set y [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 600}] [expr {$y - 600}] [expr {$x + 600}] [expr {$y + 600}]
  }
  $pin setPlacementStatus FIRM
  puts "top_ir: $name fed at [llength [dict get $sources $name]] points"
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv

  # judge the deepest instance node, and report the macros
  set worst 0.0
  set worst_at ""
  set macro_drops {}
  set channel [open $out/$name.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$name eq "VSS" ? $voltage : $volts - $voltage}]
    if {[string match u_tile_* $inst] || [string match u_sram_* $inst]} { dict set macro_drops $inst $drop }
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.3f, %.3f)" $inst $x $y]
    }
  }
  close $channel
  foreach inst [lsort [dict keys $macro_drops]] {
    set drop [dict get $macro_drops $inst]
    puts [format "top_ir: %s %s %.2f mV (%.2f%%)" $name $inst [expr {1e3 * $drop}] [expr {100 * $drop / $volts}]]
  }
  set pct [expr {100 * $worst / $volts}]
  set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
  puts [format "top_ir: %s worst %.2f mV (%.2f%%, limit %s%%) at %s: %s" $name [expr {1e3 * $worst}] $pct $limit_pct \
    $worst_at $verdict]
  if {$verdict ne "pass"} { lappend failed $name }
}

# draw the drop maps when IR_MAP names a PNG file
# Each panel bins the instance nodes in 2 um squares, coloured by the deepest from 0 (blue) to the limit (red). A tile
# or an SRAM is filled with its own node's colour, since the solver loads it at one node.
if {[info exists ::env(IR_MAP)]} {
  set bin 2.0
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die xMax] / $dbu / $bin))}]
  set rows [expr {int(ceil([$die yMax] / $dbu / $bin))}]
  set gap 8
  set bar 12
  set width [expr {3 * $columns + 2 * $gap}]
  set height [expr {$rows + $gap + $bar}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    dict set macro_boxes [$inst getName] [list [expr {int([$box xMin] / $dbu / $bin)}] [expr {int([$box yMin] / $dbu / $bin)}] \
      [expr {int([$box xMax] / $dbu / $bin)}] [expr {int([$box yMax] / $dbu / $bin)}]]
  }
  proc ramp {fraction} {
    set fraction [expr {max(0.0, min(1.0, $fraction))}]
    set stops {0.0 {20 40 160} 0.33 {20 180 200} 0.5 {60 190 60} 0.75 {240 220 30} 1.0 {220 30 30}}
    foreach {a colour_a} [lrange $stops 0 end-2] {b colour_b} [lrange $stops 2 end] {
      if {$b eq "" || $fraction > $b} continue
      set t [expr {($fraction - $a) / ($b - $a)}]
      return [lmap p $colour_a q $colour_b {expr {int($p + $t * ($q - $p))}}]
    }
    return {220 30 30}
  }
  set pixels [lrepeat $height [lrepeat $width {255 255 255}]]
  set full_scale [expr {$limit_pct / 100.0 * $volts}]
  foreach name {VDD VSS VDD_SW} panel {0 1 2} {
    if {$name ni $nets} continue
    set left [expr {$panel * ($columns + $gap)}]
    for {set j 0} {$j < $rows} {incr j} {
      for {set i 0} {$i < $columns} {incr i} { lset pixels [expr {$rows - 1 - $j}] [expr {$left + $i}] {60 60 60} }
    }
    set deepest {}
    set channel [open $out/$name.voltage.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst terminal layer x y voltage
      set drop [expr {$name eq "VSS" ? $voltage : $volts - $voltage}]
      if {[dict exists $macro_boxes $inst]} {
        lassign [dict get $macro_boxes $inst] i0 j0 i1 j1
        for {set j $j0} {$j < $j1} {incr j} {
          for {set i $i0} {$i < $i1} {incr i} { dict set deepest $i,$j $drop }
        }
        continue
      }
      set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
      if {![dict exists $deepest $key] || [dict get $deepest $key] < $drop} { dict set deepest $key $drop }
    }
    close $channel
    dict for {macro box} $macro_boxes {
      lassign $box i0 j0 i1 j1
      for {set j $j0} {$j < $j1} {incr j} {
        for {set i $i0} {$i < $i1} {incr i} {
          if {![dict exists $deepest $i,$j]} { lset pixels [expr {$rows - 1 - $j}] [expr {$left + $i}] {200 200 200} }
        }
      }
    }
    dict for {key drop} $deepest {
      lassign [split $key ,] i j
      if {$i >= $columns || $j >= $rows} continue
      lset pixels [expr {$rows - 1 - $j}] [expr {$left + $i}] [ramp [expr {$drop / $full_scale}]]
    }
  }
  for {set i 0} {$i < $width} {incr i} {
    set colour [ramp [expr {double($i) / ($width - 1)}]]
    for {set j 0} {$j < $bar} {incr j} { lset pixels [expr {$rows + $gap + $j}] $i $colour }
  }

  # write the PNG
  set raw ""
  foreach row $pixels { append raw [binary format c 0] [binary format c* [concat {*}$row]] }
  proc png_chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
  }
  set channel [open $::env(IR_MAP) wb]
  puts -nonewline $channel [binary format c8 {137 80 78 71 13 10 26 10}]
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
  puts "top_ir: drop maps of VDD, VSS and VDD_SW in $::env(IR_MAP), ${width}x$height pixels"
}

if {[llength $failed]} { error "top_ir: drop above $limit_pct% on [join $failed {, }]" }
puts "top_ir: every net within $limit_pct%"
