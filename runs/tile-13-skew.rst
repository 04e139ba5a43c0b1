Tile run 13: port skew and slew repaired on the tile routed on M2 to M5
======================================================================

This run starts from the Vt ECO database of run tile-12-m5 (``7_eco.odb``,
unchanged: placement, tree and route are that run's) and redoes the resize
stage, the second Vt ECO, the hold ECO and the final stage. Tile sign-off
run 08 had failed on that tile for two reasons:

- port skew, 46.1 ps against 44.4 ps at SS (52 of 6,856 port registers over);
- slew, 27 loads of ``net2859`` at up to 0.367 ns against 0.32 ns.

The resize stage ran with the scripts of commit 3b0fde9, and the later stages
with those of commit 14dbfae, at 12 threads (``make tile-final THREADS=12``
in a worktree whose ``build`` is the shared build folder).

What the stages do now
----------------------

- Late port registers (``flow/tile/resize.tcl``). The late registers hang
  below the five delay buffers of the ``clk_regs`` branch and in gated group
  3 of the mark store. Their clock buffers go to SLVT, one tree level per
  round. A Vt swap keeps every outline and wire, so no net is routed again
  for it. Port registers are the registers that an input port reaches
  forward, or that reach an output port, through logic only. The flow counts
  6,856 of them, the same number as sign-off.
- Loads split (``flow/tile/resize.tcl``). A SLVT BUFx24 that drives a pin
  over 300 ps at SS cannot grow. Its loads are therefore cut in halves along
  the wider side of their box until each group has at most 8. A SLVT BUFx6f
  at each group's centre then drives that group.
- The Vt ECO (``flow/tile/eco.tcl``) keeps SLVT clock buffers. Until this
  run it set every RVT or SLVT clock buffer back to LVT. In a first try,
  that undid the 13 swaps (log line ``919 clock tree cells, 13 set back to
  LVT``), so the hold ECO of that try was stopped, and the stage was changed
  to set back only RVT buffers. In every earlier run the line read ``0 set
  back``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Resize
     - 1,564 s
     - clock rounds: latest port register +47.6, +38.1, +35.9 ps after the
       mean (6,856 registers, mean 329.4 ps at SS in the flow's reading),
       12 leaf buffers then 1 branch buffer to SLVT; ``place2537`` and
       ``place2557`` from BUFx10 to BUFx16f; ``place2859`` and ``place2979``
       (27 loads each) split over 4 BUFx6f each; the SDFHx1
       ``u_mark_store.read_select[9]`` left (not a buffer); 250 nets routed
       again (244 of them scan-enable nets); 0 router violations
   * - Second Vt ECO
     - about 50 s
     - 0 clock buffers set back; setup +11.5 ps at SS, hold -21.1 ps at FF
   * - Hold ECO
     - 443 s (stopped on the SE pin of ``u_mark_store.entry_end[197]``
       without access, as in run tile-12-m5), then 1,134 s
     - 213 cells added; 0 router violations
   * - Final, GDS
     - 197 s, 11 s
     - 30,433 cells (6,856 flops, 16 clock gates), SLVT 3.5%; setup
       +13.4 ps at SS, hold +6.9 ps at FF (func and shift)

Tile sign-off run 09
--------------------

``signoff run signoff/dre_tile.toml -j 6 --record`` on this tile (1,025 s)
ended ``SIGNOFF PASS dre_tile: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record``. It wrote its figures to
``runs/signoff.csv``. Excerpt::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  figures: synth_cells=28238 die_area_um2=9607.5 core_area_um2=9177
  cell_area_um2=5161.2 wire_length_um=2.2056e+05 power_mw=10.189
  period_ns=0.888 setup_slack_ns=0.013358 hold_slack_ns=0.007223
  timed_endpoints=27694 exceptions=4 excepted_endpoints=0

The items that failed in run 08 read:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08 (run tile-12-m5)
     - Run 09 (this run)
   * - Port skew, func, SS
     - 46.1 ps (at most 44.4), 52 registers over
     - 33.4 ps, 0 over
   * - Port skew, func, TT / FF
     - passed
     - 34.1 / 37.0 ps
   * - Slew, func, SS / TT / FF
     - up to 0.367 ns on ``net2859``'s loads
     - 0.302 / 0.305 / 0.319 ns (at most 0.32), 0 pins over
   * - Setup / hold
     - +13.3 / +7.9 ps
     - +13.4 / +7.2 ps
   * - Power (full-rate window)
     - 10.153 mW
     - 10.189 mW
   * - Static drop, VDD_SW / VSS
     - 0.100%
     - 0.101% / 0.102% (at most 0.8%)

The slew at FF, 0.3186 ns on ``_45213_/B1``, is within 1.4 ps of the limit.
That pin is not a load of the split nets. The flow's resize stage takes
drivers of pins over 300 ps at SS only, so it did not act on a pin that is
at 0.305 ns at TT and 0.319 ns at FF.

Tile sign-off run 10
--------------------

``signoff run signoff/dre_tile.toml -j 4 --release --out
build/signoff/dre_tile_release``, run after run 09 wrote its record, ended
``SIGNOFF PASS dre_tile: 28 passed; not applicable: frozen, macros, antenna,
rebuilt, levels, faults``. Its ``record`` check compared the 14 figures with
run 09's rows in ``runs/signoff.csv`` and passed them all. The figures are
the same as run 09's.

The project's own checks on this tile
-------------------------------------

- ``make scan-sim-tile SCAN_SIM_JOBS=2`` (106 s): ``SCAN SIM PASS dre_tile:
  5 of 5 chains pass, 0 netlist problems``.
- ``python3 scripts/power_sim.py --bench tile_xcheck --tile
  build/dre_tile/final.v``: ``PASS tile_xcheck``.
- ``scripts/check_floorplan.tcl`` on ``final.odb``: every check passes. The
  aspect is 1.600, utilization 56.6% (5,193.8 um2 of cells in 9,177.0 um2),
  253 signal pins on the top edge, and there are 5 chains of 1,371 or 1,372
  flops.
- ``scripts/power_sim.py`` with the top's synthesized netlist and this
  tile's netlist. The ``top_xcheck`` bench (222 s) and the ``power`` bench on
  ``tests/cases/literal`` (616 s) both end in ``BENCH PASS``.

The final stage drew the routed tile (``reports/8_final.png``, copied to
``doc/images/dre_tile_route.png`` at 1,200 pixels wide and 64 colours by
ImageMagick's ``convert``):

.. figure:: ../doc/images/dre_tile_route.png

   The tile of this run, routed on M2 to M5, with its pins on the top edge.
