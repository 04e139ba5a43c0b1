Top sign-off run 05
===================

``signoff run signoff/kuching_dre.toml -j 14 --record`` on run top-10-eco2's
fifth run (ECO round 2 routed from its checkpoint by
``make top-eco2-route``; ``final.odb``, ``final.v`` and ``final.gds`` of
``make top-final TOP_FINAL_FROM=6_eco2``, the tile's GDS of run
tile-10-resize merged), with the tile views of run tile-10-resize read on the
tile's final SPEF. Scripts, configuration and ``signoff/pending`` of commit
c19e422 (the next commit, 99d4fe9, changed only records and the picture). The run ran alone on the machine, apart from the own checks named
below. It ended after 5,492 s with every check reported; its 19 figures are in
``runs/signoff.csv``. The full log is in the build folder and not committed.

Checks
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  bench        16 of 16 items passed, 107 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 211 s
   FAIL  gatesim      12 of 24 items passed, 251 s
   PASS  rtl          6 of 6 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 643 s
   PASS  lvs          7 of 7 items passed, 1531 s
   PASS  crossings    8 of 8 items passed, 2089 s
   PASS  grid         9 of 9 items passed, 2777 s
   PASS  parasitics   3 of 3 items passed, 3443 s
   OPEN  electrical   16 of 19 items passed, 3443 s
   OPEN  slack        46 of 54 items passed, 3449 s
   PASS  corners      14 of 14 items passed, 3450 s
   PASS  power        4 of 4 items passed, 3652 s
   PASS  macros       11 of 11 items passed, 3982 s
   PASS  drc          3 of 3 items passed, 4085 s
   PASS  placement    4 of 4 items passed, 4247 s
   PASS  ir           3 of 3 items passed, 4907 s
   PASS  exceptions   3 of 3 items passed, 5170 s
   FAIL  clocks       24 of 25 items passed, 5170 s
   PASS  constrained  26 of 26 items passed, 5171 s
   PASS  sdc          30 of 30 items passed, 5171 s
   FAIL  routing      6 of 7 items passed, 5492 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kuching_dre (not signed off): 24 passed; failed: gatesim, routing, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

What changed against run 04
---------------------------

* ``slack``: setup at SS in func and tiles_off -24.4 ps on 2 endpoints,
  26.4 ps in all (run 04: -131.9 ps on 293, 21.16 ns), both into the skid
  gate's enable ``u_axis_in.u_skid_gate.u_icg_bay_0/ENA`` from
  ``s_axis_tkeep[3]``. Hold -12.1 ps at FF, -10.1 ps at TT and -8.2 ps at SS,
  on 2 endpoints in func and shift, ``scan_in[38]`` to ``u_tile_6/scan_in[1]``
  (run 04: -3.5 ps). tiles_off's hold passes. 46 of 54 items pass.
* ``electrical``: one pin over 0.32 ns at SS in every mode,
  ``place11964/A`` at 0.3262 ns; TT (0.313 ns) and FF (0.3084 ns) pass
  (run 04: 26 pins at SS, worst 0.515 ns).
* ``clocks`` passes every item of its own: port skew of ``clk`` 30.1, 36.3
  and 39.9 ps at SS, TT and FF against 44.4 ps (0 of 247 port registers over;
  the worst, tile 3's ``iso_n_tile`` register, at 388.1 ps against a mean of
  348.2 ps at FF), clock pin slew 48.1 ps at TT against 60 ps. It fails only on
  its pending row, which has nothing under it and is removed after this run.
* ``routing`` passes every item of its own (0 violations, 0 shorts, 0 of
  54,393 signal nets open). The router's one marker was against the keep-off
  strip that the ECO stage removes before it writes the database, 157 nm from
  the notch. It fails only on its pending row, removed after this run.
* ``ir`` passes: 1.455% on VDD (10.2 mV at ``u_sram_0``), 1.196% on VDD_SW
  (8.37 mV at ``u_tile_0``) and 1.471% on VSS (10.3 mV at ``u_sram_1``)
  against 1.6%, as in run 04.
* ``drc`` passes its three items on a GDS with the final tile merged (the
  deck's 258 rules on the windows that sign-off draws).
* ``gatesim`` fails 12 of 24 items: every test of the final netlist at
  seed 2 (a random start) stops at 2 ns on the tile's assertion "ts_valid
  given with no mapping vector waiting" in ``u_tile_4``; the synthesized
  netlist and the other seeds pass. Cause, read in the simulation's log and
  the RTL: the random start gave the tile's ``rst_n``, which comes from top
  registers that the top's reset reaches only at the third clock edge, a short
  low and a release, which armed the tile's assertions (commit e7a8846) on
  random state. The same tests passed in run 04, whose netlist gave the
  random start other values. Fixed in the bench (commit 64c490b: the design's
  assertions are judged from the first reset release on); the same arming in
  the tile's RTL was tried in a scratch tree and dropped, since it changed the
  tile's synthesized netlist. ``signoff --only gatesim,bench`` on this run's
  netlist with that bench: gatesim 24 of 24, bench 16 of 16;
  ``--only mutants,coverage``: both pass, with the same seven survivors.
* ``levels`` passes on the tile's release run 06; ``lvs``, ``grid``,
  ``power``, ``crossings``, ``exceptions``, ``constrained``, ``sdc``,
  ``macros``, ``placement``, ``corners``, ``parasitics``, ``mutants`` (the
  same seven survivors as run 04) and ``goals`` pass.

Beside it, on the same final netlist and database: the channel, grid-row,
clamp, UPF and SLVT (4.8%) checks, ``make scan-sim`` (47 of 47 chains),
``make xcheck-netlist`` and ``make power-sim-netlist`` passed. After it,
``make flat-sta`` on this run's data and the tile's sign-off run 05 (7
sessions of 4.5 GB at most; the six mode sessions took 2,116 s) failed:

.. code-block:: text

   mode       corner  setup WNS  setup TNS  hold WNS  hold TNS
   func       SS      -24.4      -26.4      7.3       0.0
   func       FF      179.2      0.0        -4.1      -30.5
   tiles_off  SS      -24.4      -26.4      13.7      0.0
   tiles_off  FF      179.2      0.0        4.6       0.0
   shift      SS      1858.5     0.0        7.3       0.0
   shift      FF      2094.2     0.0        -4.1      -30.5

Setup is the skid gate's enable, as at the top alone. The flat hold miss runs
from ``u_spine_h.tile_ts_state[8]`` into ``u_tile_1/ts_state_q[3]``, which the
top alone passes on the tile's views (the flow's final report reads +4.0 ps
on the like path into tile 3); the -12.1 ps that the top alone reads into tile
6's scan input does not show flat. Hold inside each tile is +1.1 ps, as the
tile alone.

Verdict: ``SIGNOFF FAIL kuching_dre (not signed off)``, 24 checks passed;
failed ``gatesim`` (fixed in the bench since), ``routing`` and ``clocks``
(their pending rows only); open ``slack`` and ``electrical``.
