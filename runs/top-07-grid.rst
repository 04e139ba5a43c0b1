Top run 07: the grid cut back from the tiles, and a timing ECO stopped
====================================================================

This run starts from the routed database of run top-06-route
(``6_route.odb``) and changes only the power grid, with the scripts of commit
79cc9b9. Logs: ``build/top_final_grid.log`` and ``build/top_eco1.log``, in the
build folder and not committed.

Why
---

A probe of run top-06-route's final database (OpenROAD, the top's special
wires against the tile's own straps from the tile's ``final.odb``) found the
top's M6 and M7 straps running across the tiles: top VDD over tile straps of
VDD_SW or VSS at tiles 0, 3, 4 and 5 (11 to 14 overlaps each), top VSS over a
tile's VDD_SW strap at tile 4, and straps of the same net lying over each
other at the other tiles. The top's signal wires on M6 and M7 (6,711
segments) overlapped no tile strap and came within 32 nm of none. The grid
stage ran ``pdngen`` before placement made the tile's M6 and M7 shapes
obstructions of the top, and the tile's LEF leaves those layers open. That
accounts for the shorts from VDD to VDD_SW and VSS that sign-off's ``lvs``
reported on run top-04-route, and for the M6, V6 and M7 deck errors of
sign-off run 02 (markers at the crossings of the top's straps over tiles 4
to 7, for example V6 at (79.71, 450.22) um, where the top's VSS straps on M6
and M7 cross over tile 7).

What changed
------------

* ``flow/top/pdn.tcl`` puts keep-outs on V5, M6, V6, M7 and V7 over each tile
  while ``pdngen`` draws, and removes them afterwards. A grid drawn with it
  from run top-06-route's ``2_floorplan.odb`` (in a scratch folder) had no
  shape left on M6 or M7 over a tile: the grid ECO below found nothing to cut
  there.
* ``flow/top/grid_eco.tcl`` (stage ``6_grid``, ``make top-grid``) cuts the
  top's M6 and M7 straps back at the tile outlines on a routed database, and
  removes the top's V5 to V7 via arrays over the tiles. It stops with an
  error if any such shape is left, and runs ``check_power_grid`` on VDD,
  VDD_SW and VSS.
* The final stage reads ``6_grid.odb``; the timing ECO stage reads it too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (8 threads)
     - Result
   * - Grid ECO
     - 5.7 min
     - 349 straps cut into 355 pieces, none dropped as a stub; 2,733 via
       arrays removed; every shape of VDD, VDD_SW and VSS connected
   * - Final (fill, extraction, reports)
     - 7.6 min
     - 48,542 cells (fill and taps left out), SLVT 2.5%; func setup
       -125.4 ps at SS, hold -189.9 ps at FF, as in run top-06-route, since
       no signal wire changed
   * - GDS with the tile's merged
     - 0.9 min
     - 181 cells, 0 errors

The flow's own final report also reads shift setup -2,308.6 ps at SS, which
sign-off does not show (its shift setup items pass in sign-off run 03); the
flow times shift with the clock gates' SE held at 1, where OpenSTA passes no
clock edge through the gate. This figure was not traced further.

Sign-off of this database is ``runs/signoff-top-03.rst``.

Timing ECO, stopped
-------------------

``make top-eco`` (hold repair with the test controls free, at most 20% new
buffers, on the routed top's SPEF) ran from ``6_grid.odb`` with 5 threads. The
resizer found 2,218 hold endpoints in mode ``flow`` and was still at its
first iteration after 50 minutes, with no buffer reported, so the run was
stopped; no ``6_eco.odb`` exists.

Why hold misses
---------------

Read from 1,500 hold paths at FF in func on ``final.odb`` and ``final.spef``
(OpenROAD, FF views only; 1,105 of them miss). Grouped by the clock gate
that each path's launch and capture registers sit behind:

.. code-block:: text

   paths  worst    launch (clock pin at FF)                 capture (clock pin at FF)
      45  -189.9   u_compose.u_map_gate    268.9 ps          ungated tree   510.5 ps
      15  -100.8   u_compose.u_map_gate    267.8 ps          u_carry.u_start_gate 434.1 ps
     127   -92.9   ungated tree            332.8 ps          ungated tree   517.8 ps
       8   -86.2   u_regs.u_read_gate      391.5 ps          ungated tree   502.7 ps
      46   -64.9   u_axis_in.u_head_gate   388.8 ps          ungated tree   469.5 ps
     157   -60.9   ungated tree            348.9 ps          u_compose.u_map_gate 431.7 ps

The ungated tree alone spreads from about 330 ps to 545 ps at FF. Of the
ungated capture registers clocked after 480 ps among these paths, 132 lie in
``u_spine_v``, the vertical arm's spine beside tiles 4 to 7 (and 3 are
``arm_valid`` registers); the ungated launches before 360 ps are mostly in
``u_spine_h`` (158), the arm data registers (46) and ``u_splice`` (33). The composition map gate's subtree is clocked earliest. The
cause lies in the tree stage, which balances the vertical spine's registers
apart from the rest; repairing it with hold buffers on the routed top did
not converge, and the tree stage has to be built again to close it.
