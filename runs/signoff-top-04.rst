Top sign-off run 04
===================

``signoff run signoff/kuching_dre.toml -j 10 --record`` on the top of run
top-09-build after its timing ECO (``final.odb``, ``final.v`` and
``final.gds`` of ``make top-final TOP_FINAL_FROM=6_eco``, the tile's GDS of
run tile-10-resize merged), with the tile views of run tile-10-resize in
``build/views``. Scripts, configuration and ``signoff/pending`` of commit
0ac868a. The run ran alone on the machine
after the ECO (a run beside an ECO session had run out of memory,
``runs/top-09-build.rst``). It ended after 7,365 s with every check
reported; its 19 figures are in ``runs/signoff.csv``. The full log is in the
build folder and not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  bench        16 of 16 items passed, 196 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 474 s
   PASS  gatesim      24 of 24 items passed, 561 s
   PASS  rtl          6 of 6 items passed, 954 s
   PASS  placement    4 of 4 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  lvs          7 of 7 items passed, 2275 s
   PASS  crossings    8 of 8 items passed, 2530 s
   PASS  power        4 of 4 items passed, 3055 s
   PASS  grid         9 of 9 items passed, 3406 s
   FAIL  ir           3 of 4 items passed, 5397 s
   PASS  macros       11 of 11 items passed, 5437 s
   OPEN  electrical   10 of 19 items passed, 5822 s
   PASS  parasitics   3 of 3 items passed, 5824 s
   OPEN  slack        48 of 54 items passed, 5830 s
   PASS  corners      14 of 14 items passed, 5830 s
   PASS  drc          3 of 3 items passed, 6326 s
   FAIL  clocks       23 of 24 items passed, 6930 s
   PASS  exceptions   3 of 3 items passed, 6930 s
   PASS  constrained  26 of 26 items passed, 6930 s
   PASS  sdc          30 of 30 items passed, 6931 s
   FAIL  routing      5 of 6 items passed, 7365 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kuching_dre (not signed off): 24 passed; failed: routing, ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What changed against run 03
---------------------------

* ``ir`` passes every item: 1.45% on VDD (10.2 mV), 1.20% on VDD_SW
  (8.37 mV) and 1.47% on VSS (10.3 mV) against 1.6%, at the 72, 84 and 183
  bump points of ``[power.sources]``. Run 03 read 136.6% on VDD at rows that
  no M5 strap reached. The item fails only on its pending row, which has
  nothing under it and is removed after this run. Each SRAM is counted at
  7.25 mW (its Liberty power and the locked ``macro_mw``).
* ``drc`` passes its three items on the 621 windows drawn of the die's 3,102,
  on a GDS with the final tile merged and the new M8 and M9 of the grid ECO;
  the other windows were not checked.
* Setup at SS in func: -131.9 ps on 293 endpoints, 21.16 ns in all (run 03:
  -125.4 ps on 537). Output setup -7.1 ps on one endpoint, tile 0's
  ``iso_n_tile`` through its clamp to ``scan_out[9]`` (run 03: -24.2 ps).
* Hold at FF: -3.5 ps on 2 endpoints in every mode, a scan link from
  ``u_spine_v.map_vector[109]`` to ``u_compose.odd_map[124]`` SI (run 03:
  -189.9 ps on 1,105 in func, and -611.9 ps at SS in shift; shift hold at SS
  passes now).
* Slew: 26 pins over 0.32 ns at SS, 11 at TT, 17 at FF, worst
  ``_46676_/A2`` at 0.515 ns (run 03: 53 pins, worst 0.565 ns).
* ``clocks`` fails one item: port skew of ``clk`` at FF is 46.9 ps against
  44.4 ps on 1 of 247 port registers, tile 2's ``iso_n_tile`` register at
  395.1 ps against a mean of 348.2 ps. Before the ECO it read 43.3 ps, with
  1.1 ps to spare; the tree is aligned at SS only, as the review's row C2
  expected. SS and TT pass. A pending row now stands for it.
* ``routing`` fails one item: one M4 spacing marker, ``net14720`` against
  the notch's obstruction, which the first route left after 57 passes and the
  ECO's reroute of that net from scratch left again. A pending row now
  stands for it.
* ``levels`` passes: the tile's sign-off run 05 ends in ``SIGNOFF PASS``.
* ``lvs``, ``grid``, ``power``, ``crossings``, ``exceptions``,
  ``constrained``, ``sdc``, ``mutants`` and ``gatesim`` pass, as in run 03.

Verdict: ``SIGNOFF FAIL kuching_dre (not signed off)``, 24 checks passed;
failed ``routing``, ``ir`` (its pending row only) and ``clocks``; open
``slack`` and ``electrical``.
