Top sign-off run 08
===================

``signoff run signoff/kuching_dre.toml -j 14 --record`` on run top-14-build:
``final.odb``, ``final.v`` and ``final.gds`` of ``make top-final`` (the
final stage on the Vt ECO's database, ``TOP_FINAL_FROM=6_vt``), with the
tile's GDS of run tile-13-skew merged and the tile views of that run. The
flow's scripts were those of commit 1232c7b for the Vt ECO and the final
stage, and of commit 3e4af3b for the resumed route of ECO round 1; the
configuration and the locked limits were those of commit 87c2eed, so each
SRAM counts 4 mW in all. The levels check read the report of tile sign-off
run 10 (``build/signoff/dre_tile_run10_release``, PASS). The run started at 10:09 and ended after about 6,000 s; its 19 figures
replace run 07's in ``runs/signoff.csv``. The project's own checks on the
final netlists ran beside it at lower priority. The full log is in the build
folder and is not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  crossings    8 of 8 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 307 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  placement    4 of 4 items passed, 383 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  grid         9 of 9 items passed, 1505 s
   PASS  macros       11 of 11 items passed, 1869 s
   PASS  parasitics   3 of 3 items passed, 2034 s
   FAIL  electrical   10 of 19 items passed, 2034 s
   FAIL  slack        52 of 54 items passed, 2037 s
   PASS  corners      14 of 14 items passed, 2037 s
   PASS  power        4 of 4 items passed, 2946 s
   PASS  lvs          7 of 7 items passed, 3106 s
   PASS  exceptions   3 of 3 items passed, 3299 s
   PASS  constrained  26 of 26 items passed, 3301 s
   FAIL  clocks       21 of 24 items passed, 3301 s
   PASS  sdc          30 of 30 items passed, 3302 s
   PASS  ir           3 of 3 items passed, 4509 s
   PASS  routing      6 of 6 items passed, 4919 s
   PASS  drc          3 of 3 items passed, 5636 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 323 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kuching_dre (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Misses
------

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst place13979/A 0.5173 ns (at most 0.32), _47036_/A2 0.4747 ns (at most 0.32)
   fail setup/func/SS: -0.002046 ns (at least 0), gen_tile_clock[0].u_clock_gate.enable$_SDFFE_PN0P_/QN to gen_tile_clock[3].u_clock_gate.u_icg/ENA; 1 of 20789 endpoints miss, by 0.002046 ns in all
   fail port_skew/func/SS/clk: 0.10324 ns (at most 0.0444), u_spine_v.gen_tile[2].u_clamp.iso_n_tile$_SDFF_PN0_/CLK at 0.7859, mean 0.6826; 1 of 247 port registers over

The three misses:

- ``slack``: the enable of ``gen_tile_clock[3]``'s clock gate at -2.0 ps in
  func and tiles_off at SS, the same endpoint and figure that the flow's
  extraction read after the Vt ECO (``runs/top-14-build.rst``). The
  launching register, the gate and the three buffers between them are all
  SLVT, so no swap of threshold voltage is left; a larger last buffer or a
  copy of the register near the gate changes wires.
- ``electrical``: 15 pins over the 0.32 ns slew limit at SS, and 8 at TT
  and FF, the same 15 pins and figures as the flow's final report
  (``reports/7_final_electrical.rpt``). Ten are driven by
  ``BUFx2_ASAP7_75t_L`` or ``_SL`` wire buffers (``wire26404`` to
  ``wire26418``), one by ``wire15190`` (``BUFx16f``) and one by
  ``place12875`` (``BUFx6f``); the drivers of the other three, the D pins of
  ``u_compose.odd_map[62]``, ``[71]`` and ``[97]``, were not looked up. ECO round
  1's ``repair_design`` put the ``wire264*`` buffers in while it timed the
  nets that it made on wire-load models with no wire (``EST-0027`` in its
  log), so each drives a routed wire that it cannot edge in time. Commit
  ff15657 gives round 1 placement estimates for those nets.
- ``clocks``: port skew of ``clk`` in func, 103.2, 100.0 and 97.2 ps at SS,
  TT and FF against 44.4 ps, on tile 6's ``iso_n_tile`` register
  (``u_spine_v.gen_tile[2].u_clamp``). Its clock arrives 103 ps after the
  mean of the 247 port registers at SS. In tiles_off and shift, where the
  register is not a port register, port skew reads 18.5 ps. Run
  top-09-build's round 2 moved the same register's clock pin to an earlier
  branch by name; the current flow has no such step.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (top-14-build)
     - Run 07 (top-11-eco3)
   * - Setup, func, SS
     - -2.0 ps (1 of 20,789 endpoints)
     - +13.4 ps
   * - Hold, FF, every mode
     - +4.0 ps
     - +4.5 ps
   * - Port skew of ``clk`` at SS, TT, FF
     - 103.2, 100.0, 97.2 ps
     - 30.4, 36.5, 40.1 ps
   * - Port skew of ``reg_clk`` at SS
     - 39.8 ps
     - 45.1 ps
   * - Clock pin slew at TT
     - 47.2 ps
     - 48.0 ps
   * - Pins over the slew limit at SS
     - 15 (worst 0.517 ns)
     - 0
   * - Power at TT (workload run)
     - 107.4 mW (tiles at 10.19 mW, SRAMs at 4 mW)
     - 102.6 mW (tiles at 8.71 mW, SRAMs at 7.25 mW)
   * - Static drop, VDD, VDD_SW, VSS
     - 1.17%, 1.40%, 1.37%
     - 1.455%, 1.196%, 1.471%
   * - Wire length
     - 673,980 um
     - 679,283 um
   * - Planted rate fault
     - caught (``faults`` 1 of 1)
     - not listed (N/A)

The static drop is judged at the load that the requirements define for the
tiles: each tile counts the 10.19 mW of tile sign-off run 09, whose power
workload is the bench run ``full_rate``. Every net stays under 1.6%.

Not judged by this run: flat timing of both levels (``make flat-sta``, run
afterwards on this run's folder, see the README), the coupling between a top
wire on M6 or M7 and a tile wire (the README gives the margin), and DRC
outside the 621 of 3,102 windows that the deck drew.
