Tile sign-off run 01
====================

The whole sign-off of the routed tile, ``signoff run signoff/dre_tile.toml -j 6``
(``build/signoff/dre_tile``), on ``build/dre_tile/final.odb`` and
``final.gds`` from run tile-07-route. The tile's flow scripts, constraints and
sign-off configuration are those of commit 2914c72.

.. code-block:: text

   SIGNOFF FAIL dre_tile (not signed off): 25 passed; failed: slack, record; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults
   FAIL  slack        29 of 30 items passed, 550 s
           fail setup/func/SS: -0.027431 ns (at least 0), step_first$_SDFF_PN0_/QN to
           u_mark_store.entry_end[867]$_DFFE_PP_/D; 56 of 13728 endpoints miss, by 0.5242 ns in all
   PASS  drc          3 of 3 items passed, 1642 s
           note: the deck ran on 36 of the die's 104 windows; --seed draws others
           note: 76117 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  ir           2 of 2 items passed, 1351 s
   ERROR record       0 of 1 items passed, 0 s

Every check and its result:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 155 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  equiv        5 of 5 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 549 s
   PASS  electrical   13 of 13 items passed, 549 s
   FAIL  slack        29 of 30 items passed, 550 s
   PASS  corners      11 of 11 items passed, 550 s
   PASS  power        3 of 3 items passed, 626 s
   PASS  coverage     3 of 3 items passed, 960 s
   PASS  routing      5 of 5 items passed, 1222 s
   PASS  exceptions   3 of 3 items passed, 1289 s
   PASS  constrained  19 of 19 items passed, 1289 s
   PASS  clocks       10 of 10 items passed, 1289 s
   PASS  sdc          20 of 20 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1351 s
   PASS  gatesim      12 of 12 items passed, 1371 s
   PASS  rtl          5 of 5 items passed, 1372 s
   PASS  bench        9 of 9 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  mutants      2 of 2 items passed, 1660 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dre_tile (not signed off): 25 passed; failed: slack, record; not applicable: frozen, ma

.. list-table:: Figures from the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -27.4 / +141.9 / +209.6 ps
   * - Setup slack, shift, SS
     - +2,151.6 ps
   * - Hold slack, func and shift, FF
     - +1.5 ps
   * - Clock latency, skew, slew
     - 299.3 ps, 44.3 ps, 21.3 ps
   * - Port skew
     - 24.0 ps
   * - Power (TT, run ``random``)
     - 8.69 mW, of it 1.88 mW clock and 0.04 mW leakage
   * - Static IR drop, VDD_SW and VSS
     - 0.12% (0.87 mV), limit 0.8%
   * - Placed cells, utilization
     - 30,179 (fill and taps aside), 56.6%
   * - Wire length, vias, router violations
     - 218,189 um, 430,300, 0

The failing setup paths start at ``step_first`` and end at the mark store's
entries. They were 4.3 ps short at global routing and 27.4 ps short after
detailed routing and extraction; the flow has no repair after detailed
routing yet. ``record`` fails because ``runs/signoff.csv`` does not exist:
the run was made without ``--record``. DRC judged 36 of 104 windows, as the
tool does by default.
