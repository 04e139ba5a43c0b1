Top sign-off run 07
===================

``signoff run signoff/kuching_dre.toml -j 14 --record`` on the same data as
run 06: run top-11-eco3 (the third timing ECO round), ``final.odb``,
``final.v`` and ``final.gds`` of ``make top-final TOP_FINAL_FROM=6_eco3``
with the tile's GDS of run tile-10-resize merged, and the tile views of run
tile-10-resize. Scripts and configuration of commit feb279f, whose
``signoff/pending`` had lost the rows ``kuching_dre:slack`` and
``kuching_dre:electrical`` that run 06 found empty (it held the project's own
``flat_sta`` row, which sign-off does not read, and which commit 0a808e5
removed during the run). ``make flat-sta`` and ``make flat-sta-test`` ran
beside it on a copy of run 06's folder, and a CI dry run during its last
checks. It ended after 6,526 s; its 19 figures, written to
``runs/signoff.csv``, equal run 06's. The full log is in the build folder and
not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 255 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 449 s
   PASS  crossings    8 of 8 items passed, 545 s
   PASS  rtl          6 of 6 items passed, 827 s
   PASS  placement    4 of 4 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  lvs          7 of 7 items passed, 2570 s
   PASS  grid         9 of 9 items passed, 3786 s
   PASS  electrical   19 of 19 items passed, 4245 s
   PASS  parasitics   3 of 3 items passed, 4251 s
   PASS  slack        54 of 54 items passed, 4254 s
   PASS  corners      14 of 14 items passed, 4255 s
   PASS  power        4 of 4 items passed, 4432 s
   PASS  drc          3 of 3 items passed, 4458 s
   PASS  macros       11 of 11 items passed, 4514 s
   PASS  constrained  26 of 26 items passed, 5362 s
   PASS  exceptions   3 of 3 items passed, 5362 s
   PASS  clocks       24 of 24 items passed, 5363 s
   PASS  sdc          30 of 30 items passed, 5363 s
   PASS  ir           3 of 3 items passed, 6328 s
   PASS  routing      6 of 6 items passed, 6526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kuching_dre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures
-------

The same as run 06 (``runs/signoff-top-06.rst``): setup +13.4 ps at SS in
func and tiles_off, hold +4.5 ps at FF in every mode; no pin over the slew
limit (worst ``place11894/A`` at 0.32 ns at SS against 0.32 ns) or its
capacitance limit; port skew of ``clk`` 30.4, 36.5 and 40.1 ps at SS, TT and
FF against 44.4 ps, clock pin slew 48.0 ps at TT against 60 ps; static drop
1.455% on VDD, 1.196% on VDD_SW and 1.471% on VSS against 1.6%; 0 router and
0 DRC violations on the windows that sign-off draws; LVS passes; 53,872
placed cells as sign-off counts them; 102.6 mW at TT.

Verdict: ``SIGNOFF PASS kuching_dre``, the top's first. With the tile's
``SIGNOFF PASS`` (runs 05 and 06) both levels pass. This is not a release
run (``--release`` was not run at the top) and not a build from a clean
checkout: the top's databases were built stage by stage over several
sessions from committed scripts, and rounds 2 and 3 carry named edits for
this database.

Flat timing beside it, on run 06's data (the same files): ``FLAT STA PASS``
(setup +13.4 ps at SS, hold +1.1 ps at FF, inside the tiles as the tile
alone; tiles_off +4.5 ps), and ``FLAT STA TEST PASS`` (6 of 6 bad inputs
failed the check).
