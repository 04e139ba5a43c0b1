Top sign-off run 09
===================

``signoff run signoff/kuching_dre.toml -j 14 --record`` on run top-15-skew:
``final.odb``, ``final.v`` and ``final.gds`` of ``make top-final`` (the
final stage on the second pass of the clock-pin ECO, ``TOP_FINAL_FROM=6_skew2``),
with the tile's GDS of run tile-13-skew merged and the tile views of that
run. The flow's scripts were those of commit e11fbce, and the
configuration's those of commit 2e2c5e0 (``scan_in`` keeps 5% of the core
period outside in func and tiles_off). The levels check read the report of
tile sign-off run 10 (PASS). The run started at 17:48 and wrote its report about 2,900 s later, alone
on the machine but for the project's own checks and flat timing;
its 19 figures replace run 08's in ``runs/signoff.csv``. The full log is in
the build folder and is not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 30 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 123 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 217 s
   PASS  rtl          6 of 6 items passed, 409 s
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  placement    4 of 4 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  power        4 of 4 items passed, 818 s
   PASS  crossings    8 of 8 items passed, 1094 s
   PASS  grid         9 of 9 items passed, 1357 s
   PASS  electrical   19 of 19 items passed, 1801 s
   PASS  parasitics   3 of 3 items passed, 1802 s
   PASS  corners      14 of 14 items passed, 1803 s
   PASS  slack        54 of 54 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 1984 s
   PASS  ir           3 of 3 items passed, 2338 s
   PASS  macros       11 of 11 items passed, 2400 s
   PASS  exceptions   3 of 3 items passed, 2540 s
   PASS  constrained  26 of 26 items passed, 2540 s
   PASS  clocks       24 of 24 items passed, 2540 s
   PASS  sdc          30 of 30 items passed, 2541 s
   PASS  routing      6 of 6 items passed, 2725 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 170 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kuching_dre: 30 passed; not applicable: frozen, antenna, rebuilt, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (top-15-skew)
     - Run 08 (top-14-build)
   * - Setup, func, SS
     - +3.2 ps, the enable of ``gen_tile_clock[3]``'s gate
     - -2.0 ps, the same endpoint
   * - Hold, FF, every mode
     - +4.6 ps (``prefix_2[12]`` to ``prefix_6[2]`` SI)
     - +4.0 ps
   * - Port skew of ``clk`` at SS, TT, FF
     - 18.4, 22.4, 36.1 ps (0 of 247 port registers over)
     - 103.2, 100.0, 97.2 ps
   * - Port skew of ``reg_clk`` at SS
     - 39.9 ps
     - 39.8 ps
   * - Clock pin slew at TT
     - 47.2 ps
     - 47.2 ps
   * - Worst slew at SS
     - 0.313 ns (0 pins over 0.32 ns)
     - 0.517 ns (15 pins over)
   * - Power at TT (workload run)
     - 107.4 mW (tiles at 10.19 mW, SRAMs at 4 mW)
     - 107.4 mW
   * - Static drop, VDD, VDD_SW, VSS
     - 1.17%, 1.40%, 1.37%
     - 1.17%, 1.40%, 1.37%
   * - Wire length
     - 673,851 um
     - 673,980 um
   * - Planted rate fault
     - caught (``faults`` 1 of 1)
     - caught
   * - Register port run ``regs+reg_timing``
     - passes on the synthesized and the final netlist (``gatesim``)
     - passes

Setup in func reads +3.2 ps at SS, +130.5 ps at TT and +190.3 ps at FF.
Output setup reads +19.8 ps at SS (tile 3's ``iso_n_tile`` register
through its clamp to ``scan_out[22]``). The static drop is judged with each
tile at the 10.19 mW of tile sign-off run 09, whose power workload is the
bench run ``full_rate``, and each SRAM at 4 mW in all, an estimate.

Run afterwards on this run's folder: ``make flat-sta`` (941 s) ends in
``FLAT STA PASS``. Func setup is +3.2 ps at SS, hold +4.6 ps at FF in every
mode, and hold inside each tile +9.6 ps, as for the tile alone. Not judged by
this run: the coupling between a top wire on M6 or M7 and a tile wire (the
README gives the margin), and the DRC windows that sign-off does not draw.
