Top run 02: global routing overflow, and a sign-off run on the clock tree
=========================================================================

This run tried to route the top from its clock tree database (run top-01) and
then ran the whole sign-off on that database, unrouted, because no routed top
could be had in the time left.

Global routing
--------------

The first global route, with M2 at an adjustment of 0.5 and M3 to M7 at 0.25,
still overflowed after 15 extra iterations of about a minute each, and was
stopped. With every layer at 0.25 and three extra iterations it ended with
34,422 overflowing edges:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1024907        297360           29.01%             6 /  1 / 3018
   M3             1337107        343166           25.66%             1 /  4 / 28092
   M4             1017013        264586           26.02%             4 /  1 / 1640
   Total          5699019       1159503           20.35%            15 / 11 / 34422
   timing at global route: setup WNS -1427.5 ps, TNS -6569633.1 ps, hold WNS -258.0 ps

The whole die is only 20% used, so the overflow is local. The congestion
report names gcells of zero capacity crossed by signal nets, for example at
(151.05, 167.01) um, inside the notch, and at (144.78, 73.53) um, inside tile 0.
The tile views block every layer from M1 to M7 over the tile (the tile's own
M7 straps and M8 pins make those layers occupied), and the notch is blocked on
every layer, so nets between the elbow and the far tiles can only use the spine
channel, the trunk and the branches. M3 carries most of the overflow, in the
vertical runs out of the elbow. The timing at global route is in flow mode,
whose ``scan_en`` paths into the tiles are timed at the core period.

The stage was stopped during the repair that follows global routing, before
detailed routing began, since the detailed router could not have finished in
the session. The next pass on the top has
to open routing over the tiles (the tile's LEF need not block M7, where the
tile has only straps, if the top routes between them) or widen the channels,
and place the elbow's logic at a lower density.

Sign-off on the clock tree database
-----------------------------------

``signoff run signoff/kuching_dre.toml -D odb=build/kuching_dre/5_cts.odb``
(output in ``build/signoff-top-cts``) ended ``SIGNOFF FAIL``, with the tile
views written from the tile's clock tree database:

.. code-block:: text

   SIGNOFF FAIL kuching_dre (not signed off): 14 passed; failed: gatesim, crossings, routing, power, ir, drc, lvs,
   corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record;
   not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, equiv, rtl, structure, size,
       placement, grid, macros, goals, faults
     - pass
     -
   * - routing, parasitics, and every check that reads parasitics (slack,
       clocks, electrical, sdc, constrained, exceptions, corners, power, ir)
     - fail or error
     - no routed net (46,710 of 46,724 signal nets open)
   * - drc, lvs
     - error
     - no top GDS
   * - gatesim
     - 0 of 24
     - the tile's window spacing assertion in ``dre_tile_chunk_buffer``
       fires at time 0 from a random start (seed 3 and all ones), before
       any reset, in every run
   * - crossings
     - 5 of 8
     - ``scan_out[5]`` is launched by the last reg_clk flop of chain 5
       (``reg_rdata[12]``) and timed against clk; now listed as a crossing
   * - levels
     - fail
     - the tile's run is not PASS
   * - record
     - error
     - no ``runs/signoff.csv`` yet (written by a run with ``--record``)

Own checks on the clock tree netlist
------------------------------------

The clamp check (``scripts/check_clamps.py``) failed on the netlist of this
database: 17 tile output bits of tiles 0, 2, 3 and 7 reach a ``place*``
buffer that placement repair put ahead of the clamp. The UPF check failed on
five ``scan_out`` clamps of tile 3 that repair resized to ``AND2x4_ASAP7_75t_SL``,
which the UPF does not list. Both come from repair touching the clamps and the
nets in front of them; the next top run must hold those nets and instances
with ``set_dont_touch``. The channel check passed (six channels, 2.16 and
10.8 um), and SLVT is 2.8% of the top's cells.
