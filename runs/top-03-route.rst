Top run 03: routing over the tiles
==================================

This run took the top from synthesis to a routed database. It is a series of
builds of the same stages, each started after reading what the one before it
left; the logs are ``build/top_run10.log`` to ``build/top_run14.log`` (build
folder, not committed). Figures are the flow's own: SS setup with 5% derates
and 27 ps of uncertainty, FF hold with 8 ps, on estimated parasitics up to
global routing and on global-route parasitics after it.

Synthesis
---------

Flat synthesis had merged the two arm register stages (``u_spine_h`` and
``u_spine_v``), which take the same buses, into one set that drove all eight
tiles. The flat timing of run top-02 showed it as -188 ps on the tile reset
from ``u_spine_h.tile_rst_n`` into ``u_tile_7``. Each copy of ``dre_spine`` is
now kept whole until ABC has mapped it, and flattened after. The top has
9,710 flip-flops (9,590 before) and 33,766 cells; the tile's netlist is
unchanged byte for byte (compared with ``cmp``).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Congested gcells
     - Where
   * - top-02 (before this run)
     - tile view blocks M1 to M7
     - 13,294 (34,422 overflowing edges)
     - upright over tiles 4 to 7
   * - 11
     - tile LEF draws M6 and M7 shape by shape
     - 12,287 (M7 overflow 17,561)
     - still upright over tiles 4 to 7, at zero capacity
   * - 12
     - M6 and M7 shapes as the top's own obstructions
     - 1,298 (total overflow 1,670)
     - horizontal, in the spine where it meets the elbow, x 140 to 240 um
   * - 13, 14
     - M4 derated 0.15 and M6 0.10 (others 0.25)
     - 72
     -

Build 11 showed that the global router merges all of a block's obstructions
on a layer into one box, so the tile's M7 straps, 5.4 um apart, still read as
a cover. The tile's LEF now leaves M6 and M7 without obstructions, and the
placement stage blocks the tile's shapes on M6, V6, M7 and V7 at each tile
from ``dre_tile_open_shapes.csv`` (39,888 obstructions).

Clamps
------

Placing the clamps at their tile pins after global placement made the
legalizer move cells up to 130 um and cost 470 ps of setup (build 10). They
are now fixed on free sites in the row above their pins before global
placement. Holding the tile output nets with ``dont_touch`` stopped repair
twice (RSZ-3006 on ``clamp_enable``, ODB-0372 on a clamp resize); instead each
stage takes out any buffer ahead of a clamp, and hold repair runs with those
nets held so that its buffers go behind the clamp. Build 11's hold repair had
put 334 buffers ahead of clamps; build 12's put none.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Build
     - Gated registers' mean arrival
     - Ungated registers' mean arrival
     - Hold after the tree (flow mode)
   * - 11
     - 786 ps
     - 646 ps
     - -268.9 ps; repair stopped at the buffer limit (RSZ-0060)
   * - 12
     - 1.9 ps after the ungated ones, one root delay buffer removed
     - 714 ps mean over all registers
     - -245.6 ps before repair, -106.2 ps in func after it

In build 11 the tree builder had 13 delay buffers at the root of the clock
gates' tree and none on the ungated registers' tree. The tree stage now takes
those root buffers out one at a time, each timed before the next, until the
two means agree within 15 ps. The tile pins reach 435.6 ps (tile 0, which
stays 76 ps early after twelve delay buffers) to 518.4 ps against a target of
511.6 ps.

After the tree and repair (build 12), on placement estimates:

.. code-block:: text

   timing func: setup WNS -304.1 ps, TNS -2580.6 ps, hold WNS -106.2 ps
   timing shift: setup WNS 1730.3 ps, TNS 0.0 ps, hold WNS -10.8 ps
   timing tiles_off: setup WNS -81.0 ps, TNS -702.9 ps, hold WNS -106.2 ps

The worst setup path starts at ``iso_n``, crosses the ``clamp_enable`` tree
(938 loads over both arms, about 500 ps to tile 3) and tile 3's ``scan_out``
clamp, and ends at the top port ``scan_out[26]``, about 450 um from tile 3.
The ``clamp_enable`` paths are single-cycle in the constraints; whether they
may be relaxed needs a proof from the power sequencer's order, which this run
does not give.

Build 13 stopped in the repair after global routing with GRT-0232 (congestion
too high), because the incremental router was started without
``-allow_congestion``. Build 14 ran with it, but its setup repair in func on
global-route parasitics had not finished its first pass after 30 minutes, and
was stopped. Build 15 routes with no timing repair after global routing
(``repair_design`` only), so the timing going into the detailed router is
that of the tree stage above.

Own checks on the tree database
-------------------------------

On ``5_cts.odb`` of build 15 (netlist written from it with ``write_verilog``):
the clamp check passes (every net from a tile into the top passes a clamp),
the UPF check passes (938 tile output loads are listed clamp cells enabled by
``clamp_enable``), the channel check passes (six channels, none over 12 um),
and SLVT is 3.0% of 55,892 cells (5,273 fill and tap cells not counted). Run
top-02 had failed the clamp and UPF checks on its tree database.

Detailed routing
----------------

Build 15 started the detailed router at 12:59 (10 threads, at most 24
passes). Its first pass took 54.6 minutes, peaked at 27.2 GB and ended with
31,436 violations on 672,445 um of wire:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    487      0    273      0     51      0     33      0
   EOL                  0   1506      0    488      0    395      0     34      0     15      0      1
   Metal Spacing       17   1559      0   1887      0    647      0     56      0     29      0      4
   Recheck              7   2935      0   2300      0    739      0    197      0     68      0      6
   Short                0   3352    145   1099     42    977     22    133     21    210     12     10
   eolKeepOut           0   7572      0   1666      0   2032      0    294      0    105      0      9

Most are on M2 to M4, the layers of the top's own dense logic; M6 and M7, the
layers over the tiles, have under 3% of them. The session closed during the
router's later passes, so no routed database, GDS, extraction or sign-off run
of the top came from this run. The globally routed database
(``6_groute.odb``, with the route stage's repair) was kept; the routing is
now split into a global and a detailed stage, so the next run can start the
detailed router from it.

Next
----

- Run the detailed stage to its end, and read its violations by place; if
  they gather in the elbow, lower the elbow's placement density there.
- Then the final stage, the merged GDS and the top's whole sign-off run, and
  the flat timing and own checks on final data.
- Timing: the ``clamp_enable`` paths from ``iso_n`` need either a proof from
  the power sequencer's order (then an exception with that proof) or a
  register for each arm; tile 0's clock pin is 76 ps early.
