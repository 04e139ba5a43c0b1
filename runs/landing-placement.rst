Both levels placed at the first complete RTL
============================================

This run took the tile and then the top through placement on the RTL with
``NSTATES`` 20, two composition units, gated storage and scan chain counts of
5 per tile and 7 in the top (commit d76c5a6), with ``make tile-place
tile-check THREADS=4`` followed by ``make tile-views top-place THREADS=4
TOP_THREADS=4``. Timing is at SS with ideal clocks, 5% derates and 27 ps of
setup uncertainty. The tile outline (123.984 x 77.490 um) grew the top's die
to 646.272 x 454.410 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Synthesized cells
     - 28,406 (6,856 flip-flops, 16 clock gates, SLVT 10.4%)
     - 32,946 (9,590 flip-flops, 126 clock gates, SLVT 6.8%)
   * - Placed cells, utilization
     - 30,111, 54.7% of the core
     - 41,106, 29.0% of the core with the tiles and SRAMs counted
   * - Setup WNS and TNS
     - -2.8 ps, -33.7 ps (func)
     - +5.5 ps (func), +11.0 ps (tiles_off), +1,875.3 ps (shift)
   * - Hold WNS, ideal clocks
     - +22.4 ps
     - +12.6 ps
   * - Scan chains
     - 5, of 1,371 or 1,372 flip-flops
     - 7, of 1,370 flip-flops, one lockup latch from clk to reg_clk

The tile's worst path runs from ``step_row_start`` to a mark-store entry, the
tracker step that fans out to all 48 entries:

::

  Startpoint: step_row_start$_SDFF_PN0_
  Endpoint: u_mark_store.entry_start[717]$_DFFE_PP_
                                -2.8   slack (VIOLATED)

The top's worst clk path is the clamp enable through three placement buffers
to a tile's scan output, which the port budget of a quarter period leaves
tight:

::

       3    5.9   69.5   86.4   86.4 v iso_n$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       1   14.2   82.0   52.3  396.3 ^ u_spine_h.gen_tile[1].u_clamp.gen_bit[0].u_and/Y (AND2x2_ASAP7_75t_SL)
       1   10.1   64.9   49.6  633.1 ^ output13458/Y (BUFx2_ASAP7_75t_L)
                                 5.5   slack (MET)

Both are within the target of -45 ps after placement. Not run: the clock
trees, hold repair, routing and every check after placement. The tile's -2.8
ps is left for the repair after the clock tree.
