Top run 10: a second timing ECO round on run top-09-build, and tile views on the tile's extraction
================================================================================================

This run starts from the database and extraction of run top-09-build's
timing ECO (round 1, judged by sign-off run 04) and runs a second ECO round
on it (``make top-eco2``, ``flow/top/eco.tcl`` with ``ECO_ROUND=2``, commit
3fa3ff0), then the final stage from its database. Before it, three findings
changed what the round does and what it is judged against.

Why round 1 missed setup
------------------------

Round 1's log shows, right after it read the extraction, ``[WARNING
EST-0027] no estimated parasitics. Using wire load models.``: the flow's
``set_parasitic_estimates`` sets the wire RC only, not a parasitics source,
so every net that round 1's repairs changed or made was timed with no wire at
all. That is why round 1 read -15.5 ps before its reroute and -131.9 ps after.

Probe sessions on round 1's database (scratch scripts, not committed) read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, func, SS
   * - Round 1's extraction (``6_eco.spef``)
     - -131.9 ps, TNS -21,165.1 ps
   * - Placement estimates of every net (``estimate_parasitics -placement``)
     - -85.0 ps
   * - The extraction read again over the estimates
     - -131.9 ps (the extraction wins on every net it holds)
   * - ``repair_timing`` with sizing and Vt swaps only, extraction read again
       after it
     - -22.5 ps on 1 endpoint (590 cells resized: 160 up, 429 Vt)

Round 2 therefore estimates every net from placement, reads the extraction
over it, and repairs setup by sizing and Vt swaps only, so that no routed wire
changes under a repair. The kit's LVT, RVT and SLVT cells differ only in
their implant layers (their LEF files differ in nothing else), so a Vt swap
keeps a net's wires; only resized cells that legalizing moves lose theirs.

Two limits of the tool met on the way, each worked round in the script:
``repair_timing`` and ``repair_design`` with buffering stop with RSZ-0074
("Failed to build tree from global routes") once the extraction is read, so
the slew repeaters are placed by name; and a repair after a clock pin moved by
hand stopped with EST-0104 (inconsistent parasitics state), after which the
next repair aborted in the resizer's journal, until the estimates were made
again after the edit.

The tile's views
----------------

Flat timing of both levels on sign-off run 04's data (``make flat-sta``, run
before this ECO) failed: setup -168.1 ps at SS and hold -30.7 ps at FF in
func. Two causes were found.

* The tile's timing views were written from an extraction made in the view
  session, which read the tile's registers' mean clock arrival at FF as
  118.3 ps; the tile's final SPEF, the file that the tile's sign-off reads,
  gives 166.6 ps. The views' hold constraints were 20 to 30 ps short: hold
  from ``u_spine_h.tile_ts_state[7]`` into ``u_tile_1/ts_state[2]`` read
  +15.8 ps at the top alone (sign-off run 04) and -27.7 ps flat. The views
  now read the tile's final SPEF, with the edge that the top's clock gate
  gives the tile's clock pin (115.9 ps at SS and 53.8 ps at FF, read in the
  flat run; TT halfway between, not measured). The registers' mean clock
  arrival is now 288.0 ps at SS (was 202.9), 211.6 ps at TT (148.9) and
  166.6 ps at FF (118.3). The top's tree was aligned on 202.9 ps; it was not
  rebuilt.
* In the flat netlist the SDC's mean clock arrival counted the tiles'
  registers too, which the top alone leaves out as macro pins, so every port
  budget moved by about 120 ps. Flat timing now takes the reference pins that
  the top's own sign-off run chose (from its effective SDC). Run again on run
  04's data in func at FF with this change: hold -27.7 ps, TNS -1,693.2 ps
  (was -30.7 and -2,568.2), the remaining misses being the tile inputs above.

On the new views, round 1's database reads setup -144.7 ps (TNS
-22,609.9 ps) and hold -32.2 ps (TNS -777.8 ps), worst at ``scan_out[25]``
(setup) and ``u_tile_5/scan_in[4]`` (hold).

The scan outputs' budget
------------------------

After sizing on the new views, 12 endpoints stayed over: ``scan_out[25]`` at
-135.3 ps, ``scan_out[17]`` to ``[24]`` and ``[45]`` from -99.6 to -9.1 ps,
and the clock gate enable below. They are the tiles' chain ends through the
clamps to the scan outputs, timed in the functional modes with a quarter of
the 888 ps period outside; tile 3's crosses the horizontal arm to the inner
corner (its tile pin clocked at 432.9 ps, 511.4 ps inside the tile). The
tester samples ``scan_out`` only in shift, at 200 MHz, where the same paths
pass by more than 2 ns. The SDC now gives ``scan_out`` no outside budget in
the functional modes (the check against the core clock stays, with the whole
period inside) and the quarter of the shift period in shift; the sign-off
configuration's port entries say the same. After that the probe read -22.5 ps
on one endpoint, ``u_axis_in.u_skid_gate.u_icg_bay_0/ENA``: its net joins
three clock-gate enables within 17 um and carries 9.95 fF of wire in the
extraction (a 131 ps edge), and round 2 routes it again.

Round 2
-------

In order: the port-skew register (tile 6's ``iso_n_tile``, 47 ps after the
mean at FF in run 04) moved from its leaf to the leaf's parent, about 20 ps
earlier; three buffers on ``scan_out[9]``'s path sized up (+16.5 to +145.7 ps
on the extraction); sizing and Vt swaps at a 15 ps margin; drivers of the
pins over the slew limit sized up in three passes (49 to 40 pins in the
probe), repeaters halfway along ten long nets (most driven by round 1's wire
buffers, from the horizontal arm's channel round the elbow's inner corner) and
the 100 loads of ``load_slew26633`` split into four groups (3 pins left in the
probe with three groups); sizing again; hold repair in the flow mode (the
probe: 274 buffers, -32.2 to +5.0 ps); legalizing of new and resized cells
only; the wires of every net whose pins or cells changed, of the enable net
above and of the net with run top-09-build's router marker taken off; and
detailed routing with a 0.12 um M4 keep-off strip along the notch's left edge,
taken away before the database is written.

First run: routed, then lost
----------------------------

The first run of round 2 (commit 417c918's script; ``logs/6_eco2_1.log``
stopped on DRT-1231 at ``u_splice.u_queue.entry_word[155]`` D, and the second
attempt routed with that pin's net taken off) read:

.. list-table::
   :header-rows: 1

   * - Item
     - Before round 2 (round 1's extraction, new views)
     - Before routing (estimates on the changed nets)
     - Routed and extracted
   * - Setup, func, SS
     - -131.9 ps, TNS -21,155.5 ps
     - -22.5 ps on one endpoint (the clock gate enable)
     - -23.0 ps, TNS -23.6 ps
   * - Hold, FF
     - -32.2 ps, TNS -777.8 ps
     - +5.0 ps (277 hold buffers)
     - -11.9 ps, TNS -11.9 ps
   * - Pins over the slew limit at SS
     - 48 (flow's report)
     - 0
     - not reported by the stage
   * - Router markers
     - 1
     - \-
     - 3

767 cells were resized (215 up, 551 Vt), 10 repeaters and 3 load-splitting
buffers added, and the wires of 277 nets taken off. Detailed routing took
1 h 56 min at 14 threads (peak 34.3 GB); the stage 8,603 s. The three markers
lie on the notch's left edge: ``net14720`` now on M6 (x 155.459 um, the M4
strip had moved it up), and two on M2 of ``eco2_net_229204``, the net of a
repeater that the script had placed at x 155.1 um, beside the edge.

The session then failed after writing its database and extraction: the
script had been edited (commit b2c6876) while the session ran, and OpenROAD,
like a shell, reads its script as it goes, so the lines after the last report
were read from the new file out of place (``invalid command name "g]"``).
Make deleted the database of the failed target; its extraction
(``6_eco2.spef``) remains, but no netlist or database to time it with. The
figures above are the session's own lines; no sign-off run judged them.

Second and third runs
---------------------

The second run (commit bcce015) kept the access file of the first, put
keep-off strips on M3 to M7 along the notch's edge (M2 is left to the pins of
the cells along it), kept repeaters 2 um off the edge, and raised the hold
margin to 15 ps (the first run's hold fell 17 ps from estimate to
extraction). With that margin the hold repair found 6,445 endpoints under it
and reached +15.0 ps on estimates with 153 buffers, but legalizing then moved
enough cells that the wires of 6,041 nets came off (277 in the first run), a
reroute longer than the session had left. It was stopped before detailed
routing. The third run (commit 4e599df) has the strips and the repeater rule
with the 5 ps margin of the first. Started late in one session, it died with
that session in its router. Started again at the next session's opening
(same commit, 14 threads), it repeated the first run's figures up to routing
(after sizing: setup -22.5 ps; after hold repair: setup -22.5 ps and hold
+5.0 ps on estimates; the wires of 277 nets taken off), and then:

.. list-table::
   :header-rows: 1

   * - Router pass
     - First run (M4 strip)
     - Third run (M3 to M7 strips)
   * - 0th
     - 7,944 markers
     - 8,032
   * - 3rd
     - 47
     - 127
   * - 4th
     - 12
     - 88
   * - 5th, 6th
     - 5, 5
     - 72, 72
   * - 7th (stubborn tiles)
     - 3, peak 34.3 GB
     - killed by the kernel for memory (48.9 GB resident, 12,795 s into
       the stage)

The 6th pass also ran on one thread for about 40 minutes. The router's log
at this verbosity does not say where the 72 markers stood, so the cause is
reasoned from the set-up, not traced: the strips on the vertical layers M3,
M5 and M7 took the track next to the notch's edge out of the trunk channel,
the most crowded channel of the top, while the marker that they were meant to
move is the end of a horizontal wire. The fourth run (next commit) keeps strips on the
horizontal layers M4 and M6 only, and writes the legalized database before
detailed routing (``6_eco2_placed.odb``), so that a lost route no longer loses
the repairs. The runner's log of the third run is kept in the build folder,
not committed.

Fourth run
----------

The fourth run (commit d5b9028: keep-off strips on M4 and M6 only, and the
legalized database written before detailed routing as
``6_eco2_placed.odb``) again repeated the first run's figures up to routing
(767 cells resized, 215 up and 551 Vt; setup -22.5 ps after sizing; the
wires of 277 nets taken off). ``6_eco2_placed.odb`` was written. Its
router read:

.. list-table::
   :header-rows: 1

   * - Router pass
     - First run (M4 strip)
     - Third run (M3 to M7)
     - Fourth run (M4 and M6)
   * - 0th
     - 7,944
     - 8,032
     - 7,955
   * - 1st
     - 976
     - 1,020
     - 980
   * - 2nd
     - 735
     - 766
     - 740
   * - 3rd
     - 47
     - 127
     - 67
   * - 4th
     - 12
     - 88
     - 28

Its 5th pass then ran on one thread for about 35 minutes, as the third run's
6th had; the markers went 28, 23, 21 (5th and 6th passes), 13 after the
stubborn-tiles 7th pass (memory stayed near 31 GB), 3 by the 18th and 1 at
the 19th and 23rd, about 3 h 10 min into routing. The router's remaining
41 passes, at about one a minute, would have ended after the session's
time, and a run dies with its session, so the run was stopped there. Its
``6_eco2_placed.odb`` holds the round's repairs and the global route's
guides on every net (54,377 nets with guides; the 1,752 nets without wires
all have them): ``make top-eco2-route`` (``ECO_RESUME=route``) routes and
times it again without the repairs. Tried up to the router's 0th pass: it
read the same guide regions per layer as the run (M3 109,184, M4 31,554, M5
10,101, M6 3,499, M7 855), and was stopped there.

A probe session on round 1's database (this session, scratch script, not
committed) read the skid gate's enable path: from ``s_axis_tkeep[6]`` (400 ps
outside, counted from the reference registers at 599.5 ps) through two hold
buffers of round 1 ahead of the port's input buffer, three gates and an
AOI21 with 131 ps of edge, into ``u_icg_bay_0/ENA``, whose clock pin stands
at 438 ps, 161 ps ahead of the reference registers, with 76 ps of setup time.
Every hold path through the two buffers keeps 28.1 ps at FF. The procedure
in ``flow/top/eco_hold_buffers.tcl``, tried there, took one of them out:
the enable went from -46.3 to -39.3 ps (sizing had reached -22.5 ps without
it), and hold at ``skid_keep[6]`` from 28.1 to 12.7 ps. Round 3
(``make top-eco3``) calls it after its first sizing (commit c19e422; not
run yet).

Fifth run: the checkpoint routed
--------------------------------

``make top-eco2-route TOP_THREADS=14`` (``ECO_RESUME=route``, scripts of
commit c19e422) read the fourth run's ``6_eco2_placed.odb``, put the
keep-off strips on M4 and M6 (x 155.400 to 155.520 um, y 110.970 to
465.210 um) and routed it, alone on the machine. The router's markers
repeated the fourth run's pass for pass: 7,955, 980, 740, 67, 28, 21, 21,
13 (stubborn tiles, 7th pass), 4, 3, then 1 from the 19th pass to its last,
the 60th. Routing took 3 h 59 min (14,769 s for the stage; peak memory
27.9 GB, lower than the fourth run's 32.7 GB).

The one marker left is an M4 spacing marker between a wire end of
``eco2_net_129203`` at x 155.363 um and the keep-off strip's edge at
155.400 um (``reports/6_eco2_drc.rpt``): it is against the strip, which the
stage takes away before it writes the database, and 157 nm from the notch's
own obstruction at 155.520 um. Whether the written database is clean is for
sign-off's ``routing`` check to say.

The stage's own timing on a fresh extraction (``6_eco2.spef``):

.. code-block:: text

   detailed route: 1 violations
   check_supplies: every supply pin is connected
   timing after the ECO, func: setup WNS -21.9 ps, TNS -21.9 ps at SS, hold WNS -12.0 ps, TNS -12.3 ps at FF
   timing after the ECO, shift: setup WNS 2329.0 ps, TNS 0.0 ps at SS, hold WNS -12.0 ps, TNS -12.3 ps at FF
   stage time: 14769.00 s wall, 27855248 kB peak memory

That is within 1.1 ps of the first run's -23.0 and -11.9 ps, as its
repairs are the same.
