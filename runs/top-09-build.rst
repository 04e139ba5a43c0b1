Top run 09: the top rebuilt with the clock distribution along the L
==================================================================

This run rebuilds the top from its floorplan on the tile views of run
tile-10-resize, with the clock tree stage of run top-08-tree-trial, the grid
with its rows reached and the elbow at half pitch, scan chains stitched
around the ports, and the shift constraints written from the tester. The
floorplan, grid and placement ran with the scripts of commit 93ac4fa (after a
first placement that stopped on the warnings of the new shift constraints,
read after tiles_off), the tree stage with those of 030082c except
``setup.tcl``, whose change to reading the SEQ libraries landed while it ran,
and the routing stages with those of 95fa0d4. Placement and the tree stage
read the shift constraints as they stood while they were being written,
before commit 030082c; repair there runs in the flow mode, which the change
does not touch. Each
later stage was started with ``make -o`` on the stages before it, so that the
changes of later commits to their scripts did not start them again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time
     - Result
   * - Floorplan
     - 8
     - 17 s
     - 40,506 cells, 27.7% of the core
   * - Grid
     - 6
     - 392 s
     - no shape in the notch; every supply pin connected
   * - Placement
     - 10
     - 611 s
     - func setup -2.4 ps, hold -4.4 ps (ideal clocks); 7 chains of 1,389
       or 1,390 flops, each end within 75 um of its port
   * - Clock tree
     - 12
     - 1,503 s
     - see below
   * - Global route
     - 14
     - 385 s
     - 84 congested gcells, overflow 90 (run top-06-route: 125 and 145);
       15 leaf buffers for 123 registers with slow clock edges
   * - Detailed route
     - 14
     - 9,802 s
     - 673,522 um of wire, 567,062 vias; markers 21,223, 3,845, 3,177, 210,
       42, 2 after passes 0 to 5, then 1 through pass 63 (26.8 GB peak)

The tree stage, on estimated parasitics::

  clock: 18 clock gate copies for registers in other bays
  clock: insertion delay target 559.5 ps at SS, tile pins 356.6 ps
  clock: alignment round 4 added 135 and removed 30 delay buffers, worst group 14.1 ps off
  clock final: 9688 top registers, mean 558.0 ps, 517.6 to 608.2 ps at SS
  clock: slowest register clock pin transition 82.1 ps, at u_spine_v.gen_tile[2].u_reset.tile_rst_n$_SDFF_PN0_/CLK
  hold repair pass 1: WNS -79.4 to -49.5 ps
  hold repair pass 2: WNS -49.5 to -0.8 ps
  hold repair pass 3: WNS -0.8 to 5.0 ps
  timing func: setup WNS -7.6 ps, TNS -9.7 ps, hold WNS -2.1 ps
  timing shift: setup WNS 2672.1 ps, TNS 0.0 ps, hold WNS 5.7 ps
  timing tiles_off: setup WNS -8.5 ps, TNS -11.4 ps, hold WNS -2.1 ps

The tile pins came out at 343.9 to 361.6 ps against their target of 356.6
ps. The slowest clock edge, on tile 6's reset register, led to the leaf
buffers that the routing stage now adds beside such registers.

The route's one marker is an M4 spacing error between net ``net14720`` (a
buffer in the spine near the corner driving an AND gate in the trunk) and the
notch's obstruction at (155.46, 128.16) um, where the wire runs along the
notch's edge. The router's last 57 passes did not move it. The timing ECO
stage now takes the wires off every net named in the route's marker report,
so that it is routed again from scratch.

The grid ECO (``make top-grid``, scripts of commit a303a46) then brought the
routed database's grid to the grid stage's current one: wide M8 below the
spine, M8 beside the spine without VDD_SW, and the M9 tracks reassigned over
tiles 0 to 3 and in the elbow (doc/floorplan.rst, Power grid).

After routing
-------------

The final stage (``make top-final`` from ``6_grid.odb``, extracted) reads::

  timing func: setup WNS -122.0 ps, TNS -20783.4 ps at SS, hold WNS -55.8 ps at FF
  timing shift: setup WNS 1859.7 ps, TNS 0.0 ps at SS, hold WNS -55.8 ps at FF
  timing tiles_off: setup WNS -122.0 ps, TNS -20679.7 ps at SS, hold WNS -55.8 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-07-grid (sign-off run 03)
     - This run, flow's final report
   * - Setup, func, SS
     - -125.4 ps
     - -122.0 ps, TNS -20.8 ns
   * - Hold, func, FF
     - -189.9 ps
     - -55.8 ps
   * - Hold, shift
     - -611.9 ps at SS
     - -55.8 ps at FF

The worst setup path runs from ``u_compose.gen_prefix[0].u_prefix_gate``'s
enable register in bay 4 to ``prefix_6[60]`` behind a clock gate of bay 0.
Two causes add up:

* The clock: the launch is clocked at 607 ps and the capture at 498 ps, 109
  ps apart where the tree stage had aligned both groups within 15 ps. The
  trunk buffer ``clk_trunk_4`` takes 114.4 ps after routing against about
  60 ps on the estimate, and ``clk_trunk_0`` 86.8 ps against about 60 ps.
  The alignment was made on placement estimates with clock wires taken as
  M5; the router put the trunks' long nets elsewhere.
* The data: the enable fans out through ``place15149`` (BUFx10, 98 loads,
  92 fF) into a NOR2 of 186 ps and an AOI21 whose output slews at 264 ps.

Both are for the next build: the trunk nets need a fixed layer range or a
rule that makes the estimate hold, and the alignment should be repeated at
global routing on its parasitics. The timing ECO stage (``make top-eco``)
was started on this database, which repairs data paths only.

The routed top's picture (``doc/images/kuching_dre_route.png``) is of this
run.

Own checks on this run's final data (not the whole ``make own-checks``):
channels pass (6 channels, none over 12 um), grid rows pass (1,716 of 1,716
rows), clamps pass, SLVT 3.7% of 50,920 cells, UPF check pass, and ``make
scan-sim`` passes 47 of 47 top chains and 5 of 5 tile chains. The
four-state simulations and flat timing were not run on it.

The timing ECO (``make top-eco``, commit a5f07d4) then ran on the grid ECO's
database. Its first attempt stopped in ``repair_design`` (RSZ-0089: no wire
resistance), since the stage set no per-layer estimates after reading the
routed SPEF; with them, on the routed parasitics and estimates for changed
nets, func setup went from -122.0 ps to -62.6 ps after repair_design's slew
and capacitance repair and to -15.5 ps after setup repair (5 ps margin, 230
cells resized), and one hold pass from -55.8 to +5.0 ps
(86 buffers), before the changed nets were routed again.

Sign-off items on the final data before the timing ECO
------------------------------------------------------

``signoff run signoff/kuching_dre.toml --only slack,clocks,electrical -j 6
--out build/signoff/top-09-timing`` on this run's ``final.gds``, netlist and
sign-off's own extraction (a partial run, no sign-off):

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off run 03 (run top-07-grid)
     - This run
   * - Setup, func, SS
     - -125.4 ps, 537 endpoints
     - -122.0 ps, 420 of 20,789 endpoints, 20.78 ns in all
   * - Output setup, func, SS
     - -24.2 ps (``scan_out[43]``)
     - -11.9 ps, 2 endpoints (tile 2's ``iso_n_tile`` through its clamp to
       ``scan_out[19]``)
   * - Hold, func, FF
     - -189.9 ps, 1,105 endpoints
     - -55.8 ps, 780 endpoints, 6.28 ns in all
   * - Hold, shift, SS
     - -611.9 ps
     - -43.0 ps, 79 endpoints
   * - Slew over 0.32 ns, SS
     - 53 pins, worst 0.565 ns
     - 115 pins, worst 0.391 ns (``wire755/A``)
   * - Port skew of ``clk`` (limit 44.4 ps), SS, TT, FF
     - 149.9, 158.5, 163.1 ps
     - 35.7, 40.2, 43.3 ps, no port register over, in every mode
   * - Clock pin slew at TT (limit 60 ps)
     - 212.7 ps, 36 pins over
     - 48.2 ps (``reg_rdata[21]``), none over
   * - Mean ``clk`` arrival, SS, TT, FF
     - 662.1, 492.3, 397.0 ps
     - 560.3, 425.8, 347.7 ps

The ``clocks`` check passes every item (24 of 25; the last fails only on a
pending row with nothing under it, now removed). Port skew is worst at FF,
43.3 ps against 44.4 ps, on tile 6's ``iso_n_tile`` register, as the review's
row C2 expected from aligning at SS only.

The worst hold path is a scan link between two ``u_spine_v.tile_in_valid``
flip-flops (QN to SI), a shift path between two groups of the tree. The
output setup misses are tile chains leaving through their clamps in func,
where the clamp's enable register launches onto ``scan_out``; they are not
shift paths.

A whole sign-off run on the final data before the timing ECO (stopped)
----------------------------------------------------------------------

``signoff run signoff/kuching_dre.toml -j 4 --out build/signoff/top-09-full``
on the same final data, started beside the timing ECO's second session. At
1 h 19 min the ECO's router and this run together used the machine's 47 GB:
the kernel stopped the ECO's session (27.8 GB), and this run was then stopped
by hand so that the ECO could run alone. It had reported these checks, every
one passing; the rest (``slack``, ``clocks``, ``electrical``, ``exceptions``,
``constrained``, ``sdc``, ``ir``, ``routing``, ``drc``, ``mutants``,
``levels``) had not reported, so this is no sign-off run and its figures are
not in ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  bench        16 of 16 items passed, 798 s
   PASS  coverage     3 of 3 items passed, 1119 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  rtl          6 of 6 items passed, 1310 s
   PASS  placement    4 of 4 items passed, 1322 s
   PASS  grid         9 of 9 items passed, 1406 s
   PASS  lvs          7 of 7 items passed, 1985 s
   PASS  macros       11 of 11 items passed, 1986 s
   PASS  power        4 of 4 items passed, 4203 s
   PASS  parasitics   3 of 3 items passed, 4557 s
   PASS  corners      14 of 14 items passed, 4565 s
   PASS  crossings    8 of 8 items passed, 4632 s

The sign-off run and a top ECO session do not fit in memory together; the
ECO now runs alone, and sign-off after it.

The timing ECO's routed result
------------------------------

``make top-eco`` (``TOP_THREADS=14``, scripts of commit 46a03ef) ran alone
after the stop above. The access list of the earlier session was kept, so
the session took the wires off ``net12969`` (the net of the pin
``u_splice.u_queue.entry_word[25]`` D, DRT-1231 in the first attempt) with
the 2,966 nets that the repairs touched, and routed all 2,967 again: 2 h 11
min of detailed routing (8,945 s for the stage, 31.5 GB peak), 8,284
markers after the first pass, 31 after the fourth, and one left after the
last, the same M4 spacing to the notch's obstruction on ``net14720``. The
wire length grew from 673,522 to 679,755 um.

``make top-final TOP_FINAL_FROM=6_eco`` then extracted it and streamed it
with the tile merged. The flow's final report, on its own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the ECO
     - ECO's estimate before its reroute
     - After the ECO, routed and extracted
   * - Setup, func, SS
     - -122.0 ps, TNS -20,765.2 ps
     - -15.5 ps, TNS -65.9 ps
     - -131.9 ps, TNS -21,165.1 ps
   * - Hold, func, FF
     - -55.8 ps, TNS -6,274.5 ps
     - +5.0 ps
     - -3.5 ps, TNS -3.7 ps
   * - Pins over the slew limit (0.32 ns), SS
     - 115, worst 0.391 ns (sign-off)
     - 28 nets repaired by ``repair_design``
     - 36 in the flow's report, worst 0.515 ns (``_46676_/A2``)

Hold is repaired. Setup is not: the worst path (``map_2[55]`` to
``u_compose.pair_map[58]``) runs through ``wire26638``, a BUFx2 that drives
51.4 fF, whose 255 ps edge costs the next gate 225.6 ps. That buffer is the
ECO's own: ``repair_design`` added it on ``net13359`` (the netlist before
the ECO has no buffer named above ``wire26626``), and the net it drives came
out of routing with a 500 ps edge at ``_45509_/A2`` where the repair had
estimated a short one.

A probe session on the ECO's database with this final stage's SPEF (a
scratch script, not committed) read setup -131.9 ps after ``read_spef``,
the same after ``set_parasitic_estimates`` and after ``global_route
-start_incremental``, and -127.8 ps after one more ``repair_design``, which
brought the edge at ``_45509_/A2`` from 500 to 21 ps on its estimate. So the
ECO session does keep the routed parasitics on the nets it leaves alone; what
misses is the estimate of the nets it adds or changes, which routing in the
crowded elbow lays out longer than the placement estimate. An ECO that
repairs setup on new buffers therefore needs a second round on its own
extraction, or must be kept to sizing and Vt swaps on the setup side; neither
was run in this session.
