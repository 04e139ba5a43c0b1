# Channel width check between tiles

set limit [expr {[info exists ::env(CHECK_CHANNEL_MAX_UM)] ? $::env(CHECK_CHANNEL_MAX_UM) : 12.0}]
set cell [expr {[info exists ::env(CHECK_TILE_CELL)] ? $::env(CHECK_TILE_CELL) : "dre_tile"}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# collect the tile outlines
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cell} continue
  set box [$inst getBBox]
  lappend tiles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_channels: [llength $tiles] instances of $cell"
if {[llength $tiles] < 2} {
  puts "check_channels: FAIL fewer than two tiles, no channel to measure"
  exit 1
}

# find each tile's nearest facing neighbour to the right and above
# Two tiles face each other where their outlines overlap in the other axis, and no third tile stands between them.
set channels {}
foreach a $tiles {
  lassign $a name ax1 ay1 ax2 ay2
  foreach axis {x y} {
    set best {}
    foreach b $tiles {
      lassign $b other bx1 by1 bx2 by2
      if {$other eq $name} continue
      if {$axis eq "x"} {
        if {$by2 <= $ay1 || $by1 >= $ay2 || $bx1 < $ax2} continue
        set gap [expr {$bx1 - $ax2}]
      } else {
        if {$bx2 <= $ax1 || $bx1 >= $ax2 || $by1 < $ay2} continue
        set gap [expr {$by1 - $ay2}]
      }
      if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $other] }
    }
    if {[llength $best]} { lappend channels [list $name [lindex $best 1] [expr {double([lindex $best 0]) / $dbu}]] }
  }
}

# judge every channel
set failures 0
foreach channel $channels {
  lassign $channel from to gap
  set ok [expr {$gap <= $limit + 1e-6}]
  if {!$ok} { incr failures }
  puts [format "%s channel %s to %s: %.3f um" [expr {$ok ? "PASS" : "FAIL"}] $from $to $gap]
}
if {![llength $channels]} {
  puts "check_channels: FAIL no two tiles face each other"
  exit 1
}
if {$failures} {
  puts "check_channels: FAIL $failures of [llength $channels] channels wider than $limit um"
  exit 1
}
puts "check_channels: PASS [llength $channels] channels, none wider than $limit um"
