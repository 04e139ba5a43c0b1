Top sign-off run 06
===================

``signoff run signoff/kuching_dre.toml -j 14 --record`` on run top-11-eco3
(the third timing ECO round, routed with no marker; ``final.odb``,
``final.v`` and ``final.gds`` of ``make top-final TOP_FINAL_FROM=6_eco3``,
the tile's GDS of run tile-10-resize merged), with the tile views of run
tile-10-resize read on the tile's final SPEF. Scripts, configuration and
``signoff/pending`` of commit 11b36ce (``signoff/pending`` still held the
rows ``kuching_dre:slack`` and ``kuching_dre:electrical`` of run 05). The
own checks named below ran beside it for its first 45 minutes. It ended after
6,175 s with every check reported; its 19 figures went to
``runs/signoff.csv``. The full log is in the build folder and not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        16 of 16 items passed, 132 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 395 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  grid         9 of 9 items passed, 907 s
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  placement    4 of 4 items passed, 1179 s
   PASS  crossings    8 of 8 items passed, 1680 s
   PASS  macros       11 of 11 items passed, 2065 s
   FAIL  electrical   19 of 20 items passed, 3327 s
   PASS  parasitics   3 of 3 items passed, 3329 s
   FAIL  slack        54 of 55 items passed, 3332 s
   PASS  corners      14 of 14 items passed, 3332 s
   PASS  drc          3 of 3 items passed, 4189 s
   PASS  power        4 of 4 items passed, 4250 s
   PASS  exceptions   3 of 3 items passed, 4516 s
   PASS  clocks       24 of 24 items passed, 4516 s
   PASS  constrained  26 of 26 items passed, 4516 s
   PASS  sdc          30 of 30 items passed, 4517 s
   PASS  ir           3 of 3 items passed, 5383 s
   PASS  lvs          7 of 7 items passed, 5905 s
   PASS  routing      6 of 6 items passed, 6175 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kuching_dre (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What changed against run 05
---------------------------

* ``slack`` passes every item of its own and fails only on its pending row
  (``fail pending/*: nothing fails under the pending row kuching_dre:slack:
  remove the row``). Setup at SS in func and tiles_off +13.4 ps (run 05:
  -24.4 ps on 2 endpoints), from ``u_compose.gen_prefix[2]``'s gate enable
  register to ``u_compose.pair_map[7]``; hold at FF +4.5 ps in every mode
  (run 05: -12.1 ps on 2), from ``tbl_data[27]`` to the scan input of
  ``u_regs.access_addr[0]``; at SS +13.5 ps, at TT +8.8 ps. Output setup
  +38.5 ps at SS (tile 3's chain end to ``scan_out[25]``), output hold
  +31.0 ps at FF. Shift: setup +1,858 ps at SS.
* ``electrical`` passes every item of its own and fails only on its pending
  row: no pin over 0.32 ns (worst ``place11894/A`` at 0.32 ns at SS, which
  the check takes as within the limit; ``_46088_/A2`` 0.3096 ns at TT), no
  pin over its capacitance limit (worst 18.04 fF at FF against 23.04).
* ``gatesim`` passes 24 of 24 with the bench fix of commit 64c490b.
* ``clocks`` passes: port skew of ``clk`` 30.4, 36.5 and 40.1 ps at SS, TT
  and FF against 44.4 ps (tile 3's ``iso_n_tile`` register, 0 of 247 over),
  ``reg_clk`` 45.1 ps against 200 ps, clock pin slew 48.0 ps at TT against
  60 ps.
* ``routing`` passes (0 router violations); ``drc`` passes (0 violations);
  ``lvs`` passes.
* ``ir`` passes: 1.455% on VDD (10.2 mV at ``u_sram_0``), 1.196% on VDD_SW
  (8.37 mV at ``u_tile_0``) and 1.471% on VSS (10.3 mV at ``u_sram_1``)
  against 1.6%.
* ``power`` passes: 102.6 mW in all at TT, of which 84.1 mW are the SRAMs
  and tiles as macros (see the README on the SRAMs' figure).
* ``mutants`` passes with the same survivors as runs 04 and 05.

The two pending rows were removed after this run (commit feb279f), since
nothing fails under them, and the whole run was repeated as run 07.

Beside it, on the same final netlist and database (``make`` targets with the
upstream stages held, logs in the build folder): the channel, grid-row,
clamp, UPF and SLVT (4.8% of 53,882 cells) checks, ``make scan-sim`` (47 of
47 chains), ``make xcheck-netlist`` and ``make power-sim-netlist`` passed.
