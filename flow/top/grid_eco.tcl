# Top grid ECO: take the top's M6 and M7 straps and their vias off the tiles

# The tile's LEF leaves M6 and M7 open so that the top may route signals over a tile between the tile's own straps.
# Up to run top-06-route, pdngen ran before the tile's shapes became obstructions (placement stage), so the top's M6
# and M7 straps crossed the tiles on their own pitch, over the tile's VDD_SW and VSS straps: VDD on tile straps of
# other nets (shorts), and spacing, width and via-spacing errors on M6, V6 and M7 (signoff-top-02's drc). The grid stage
# now keeps them off the tiles; this stage cuts them back on a database routed before that change, and on a database
# whose grid already stays off the tiles it finds nothing to cut and says so.

source $::env(FLOW_DIR)/common/setup.tcl
set source_db $::env(BUILD_DIR)/$::env(GRID_ECO_FROM).odb
open_checkpoint $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# tile outlines
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dre_tile"} continue
  set box [$inst getBBox]
  lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $tiles] != 8} { error "grid_eco: found [llength $tiles] tiles, expected 8" }

# whether a box's inside meets a tile's inside
proc meets_tile {x0 y0 x1 y1} {
  foreach tile $::tiles {
    lassign $tile tx0 ty0 tx1 ty1
    if {$x0 < $tx1 && $tx0 < $x1 && $y0 < $ty1 && $ty0 < $y1} { return 1 }
  }
  return 0
}

# the pieces of a strap outside every tile, cut across its long axis
proc pieces_outside {x0 y0 x1 y1} {
  set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
  if {$horizontal} { set lo $x0; set hi $x1 } else { set lo $y0; set hi $y1 }
  set cuts {}
  foreach tile $::tiles {
    lassign $tile tx0 ty0 tx1 ty1
    if {!($x0 < $tx1 && $tx0 < $x1 && $y0 < $ty1 && $ty0 < $y1)} continue
    if {$horizontal} { lappend cuts [list $tx0 $tx1] } else { lappend cuts [list $ty0 $ty1] }
  }
  set pieces {}
  set start $lo
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $start} { lappend pieces [list $start [expr {min($c0, $hi)}]] }
    set start [expr {max($start, $c1)}]
  }
  if {$start < $hi} { lappend pieces [list $start $hi] }
  set boxes {}
  foreach piece $pieces {
    lassign $piece p0 p1
    if {$horizontal} { lappend boxes [list $p0 $y0 $p1 $y1] } else { lappend boxes [list $x0 $p0 $x1 $p1] }
  }
  return $boxes
}

# collect first, then edit: a swire's box list must not change while it is read
set cut_straps 0
set kept_pieces 0
set removed_vias 0
set dropped_pieces 0
foreach name {VDD VSS VDD_SW} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "grid_eco: no net $name" }
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {![meets_tile $x0 $y0 $x1 $y1]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] in {M5 M6 M7}} { lappend vias $box }
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        lappend straps $box
      }
    }
    foreach box $vias {
      odb::dbSBox_destroy $box
      incr removed_vias
    }
    foreach box $straps {
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set pieces [pieces_outside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set width [expr {min([$box getDX], [$box getDY])}]
      odb::dbSBox_destroy $box
      incr cut_straps
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        # a stub shorter than twice the strap's width joins nothing and would break the deck's minimum area
        if {max($x1 - $x0, $y1 - $y0) < 2 * $width} { incr dropped_pieces; continue }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        incr kept_pieces
      }
    }
  }
}
puts "grid_eco: $cut_straps M6 and M7 straps cut back from the tiles into $kept_pieces pieces ($dropped_pieces stubs\
  dropped), $removed_vias V5 to V7 via arrays over the tiles removed"

# nothing of the top's grid may remain on M6, V6, M7 or V7 over a tile
set left 0
foreach name {VDD VSS VDD_SW} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![meets_tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] in {M5 M6 M7}} { incr left }
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        incr left
      }
    }
  }
}
if {$left} { error "grid_eco: $left grid shapes remain on M6 to M7 over the tiles" }

# the grid must still reach every cell and tile
foreach name {VDD VDD_SW VSS} { check_power_grid -net $name }
write_db $::env(BUILD_DIR)/6_grid.odb
