Top run 14: the top on the signed-off tile of run tile-13-skew
==============================================================

This run builds the top on the current sources and on the views of the tile
of run tile-13-skew, which passed tile sign-off runs 09 and 10. The scripts
are those of commit 14dbfae, the same as the top's scripts of run
top-13-m5-tile-trial. The commands were ``make tile-views TOP_THREADS=8``,
``make top-groute TOP_THREADS=8`` and ``make top-route TOP_THREADS=12``, run
in a worktree whose ``build`` is the shared build folder.

The synthesized netlist and the floorplan are unchanged, so the grid stage
did not run again. Placement restarted because the tile's latency files
changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Tile views (LEF, SS, TT, FF)
     - 138 s
     - from the tile's ``final.odb`` and ``final.spef``
   * - Floorplan
     - 13 s
     - the same database as before, so the grid stage was skipped
   * - Placement
     - 381 s
     - func setup -169.3 ps, hold -108.8 ps (ideal clocks)
   * - Clock tree
     - 1,012 s
     - insertion delay target 686.3 ps at SS, tile clock pins 379.5 to
       402.5 ps; 9,690 top registers at 644.0 to 708.0 ps (mean 688.6 ps);
       slowest register clock edge 78.4 ps
       (``u_spine_v.gen_tile[2].u_reset.tile_rst_n``); func setup -11.1 ps,
       tiles_off -13.5 ps, hold -0.2 ps (estimated)
   * - Global route
     - 280 s
     - 61 congested gcells, overflow 84 (M2 22, M4 44, M6 18); 11 leaf
       buffers for registers with a slow clock edge

The global route's congestion::

  Layer   Resource   Demand   Usage   Overflow
  M2       912401    248969   27.29%       22
  M3      1757488    343428   19.54%        0
  M4      1347424    312897   23.22%       44
  M5      1300563    105157    8.09%        0
  M6      1267745     97603    7.70%       18
  M7      1941776     67471    3.47%        0

A probe session read the written ``6_groute.odb`` with global-route
parasitics (``estimate_parasitics -global_routing``). Its results:

- func: setup -96.7 ps (TNS -8.28 ns) at SS and hold -28.9 ps at FF;
- tiles_off: setup -56.0 ps.

The worst func setup endpoints are:

- ``scan_out[22]`` (output), -96.7 ps;
- the skid gate's enable ``u_axis_in.u_skid_gate.u_icg_bay_0/ENA``,
  -62.3 ps;
- ``prefix_2[14]``, -56.0 ps;
- ``u_spine_h.map_vector[252]``, -53.5 ps.

The worst hold endpoints are scan inputs in the vertical spine, for example
``u_spine_v.slot_start[3]`` SI at -28.9 ps. The stage's own line reads setup
-2,778.6 ps in the flow mode. That is the ``scan_en`` path through its repair
buffers, which func and shift hold by case analysis (as in run
top-13-m5-tile-trial).

Detailed routing
----------------

``make top-route TOP_THREADS=12`` started on this database. It has 61
congested gcells, fewer than the 84 of run top-09-build, whose detailed
route converged, and its timing is within the reach of the ECO rounds, which
took run top-09-build from -122.0 ps to +13.4 ps. The stage ran 8,090 s at
12 threads with a 25.1 GB peak.

- Markers after passes 0 to 4: 20,129, 3,723, 3,025, 230 and 87. Then 9, 9,
  3 and 3, then 2 for several passes, and 1 from a late pass to pass 63.
- The marker left is an M2 spacing from ``_15701_`` to an obstruction at
  (155.51, 140.00) um. Run top-09-build's route also left one marker to an
  obstruction. ECO round 1 routes the nets with markers again.
- 671,877 um of wire and 568,724 vias; run top-09-build had 673,522 um and
  567,062.

Extraction (``make build/kuching_dre/6_route.spef``, 40 s) was followed by a
probe session on ``6_route.odb`` with that SPEF, one session a mode at one
thread:

- func: setup -59.9 ps (TNS -8.07 ns) at SS, hold -43.3 ps (TNS -0.95 ns)
  at FF;
- tiles_off: the same figures. Its worst paths are the func ones, which run
  neither into nor out of a tile.

The worst setup endpoints are ``u_compose.pair_map[93]`` (-59.9 ps),
``ts_state[16]``, ``u_compose.pair_map[90]`` and ``prefix_2[49]``. The worst
hold endpoints are the vertical spine's scan inputs: ``u_spine_v.slot_start[3]``
SI at -43.3 ps, and ``gen_tile[0].u_reset.tile_rst_n`` SI at -33.4 ps. Run
top-09-build's routed database read -122.0 ps (TNS -20.8 ns) and -55.8 ps
(TNS -6.3 ns) before its first ECO round.

Grid ECO and the start of timing ECO round 1
--------------------------------------------

``make top-eco TOP_THREADS=14`` ran the grid ECO first (205 s). It cut no
strap back from the tiles, since the grid stage already keeps them off, and
joined each tile from M9 by V8 arrays: 189 to 196 of VSS and 196 to 203 of
VDD_SW for tiles 0 to 3, and 133 of VSS and 126 of VDD_SW for tiles 4 to 7.

ECO round 1 then started on the grid ECO's database with the routed
extraction. It read the same timing as the probe: setup -59.9 ps (TNS
-8.01 ns) and hold -43.3 ps at FF. Its repairs, before routing, were:

- 20 buffers on 21 slew violators;
- 416 cells resized (86 up, 330 Vt swaps) and 6 clones on the setup side,
  after which it estimated -26.1 ps on 2 endpoints, the enable of
  ``gen_tile_clock[3].u_clock_gate``;
- 1,173 hold buffers, after which it estimated +5.0 ps.

The repair timer printed ``EST-0027`` (no estimated parasitics, wire load
models) during these repairs. It was not traced whether the rounds of run
top-09-build printed the same.

The stage took the wires off 1,989 nets, including ``_15701_``, the net with
the router's marker, wrote its checkpoint before detailed routing
(``6_eco_placed.odb``) and was routing when the session that ran it ended.

Routing round 1 again from its checkpoint
-----------------------------------------

``make top-eco-route`` (ECO_RESUME=route, commit a07cea7) routes the
checkpoint again with the repairs it holds.

- First attempt, 12 threads: 6,919 markers after pass 0 and 1,070 after
  pass 1. In pass 2 the router stopped with DRT-1231 (pin without access
  point) on two scan inputs, ``u_splice.u_marks.g_slot[0].g_group[1].g_tile[5].stored[16]``
  and ``u_spine_v.tile_in_data[56]``, after 3,581 s (26.0 GB peak). The
  stage named only the first in its access file; both were named by hand.
- Commit 9c10fbe names every such pin and takes the named nets' wires off
  before a resumed route. Second attempt, 14 threads: 6,923 and 1,076
  markers after passes 0 and 1, then DRT-1231 in pass 2 on
  ``u_splice.u_queue.entry_word[78]`` SI. The stage named it and started a
  third attempt, which was stopped.
- All three nets were SI nets of SDFHx1 registers, driven by hold buffers of
  the clock-tree stage, that had kept their wires through the round's edits.
  Only one of the three lay within 0.5 um of a cell that the round added,
  moved or resized (a probe on the checkpoint). Commit 3e4af3b takes the
  wires off every routed scan-input net in a resumed route: 9,310
  of the checkpoint's 49,598 routed nets.

Third attempt, 14 threads (commit 3e4af3b): the stage took the wires off
the three named nets and the 9,310 scan-input nets, and routed. Markers after
passes 0 to 4: 12,003, 1,342, 1,133, 55 and 6; then 1 (an M2 spacing) for
several passes, and 0 at the end. No pin was without access. The stage ran
5,952 s with a 28.4 GB peak, and wrote ``6_eco.odb`` with 673,980 um of
wire.

On its own extraction the round reads:

- func: setup -107.8 ps (TNS -1.53 ns) at SS, hold +0.6 ps at FF;
- shift: setup +2,484.3 ps, hold +0.6 ps.

The estimate before routing had been -26.1 ps. As in run top-09-build's
round 1 (an estimate of -15.5 ps, -131.9 ps routed), the routed nets of the
round's new buffers and clones are slower than their estimates.

Vt ECO
------

``make top-vt`` (``flow/top/vt_eco.tcl``, commit 1232c7b and later; 481 s,
3.0 GB) swapped threshold voltages on ``6_eco.odb`` with its extraction, and
changed no wire:

- setup passes: -107.8 to -2.0 ps in func at SS (760 cells in the first
  pass); 38 swaps were taken back where a hold path in the flow mode fell
  under 4 ps, and a second round put the setup back to -2.0 ps;
- hold passes: 23 cells on paths under 4 ps went from LVT to RVT, and hold
  in the flow mode went from +0.6 to +4.0 ps at FF;
- in all, 489 cells from RVT to LVT, 295 to SLVT and 23 from LVT to RVT
  (``reports/6_vt_swaps.txt``).

The one endpoint left under zero is the enable of
``gen_tile_clock[3].u_clock_gate`` at -2.0 ps: the register
``gen_tile_clock[0].u_clock_gate.enable``, which synthesis merged with the
enable register of tile 3's gate, drives it through three SLVT buffers, and the last
wire (27.4 fF) edges the enable at 206.8 ps. Every cell of the path is SLVT;
the gate's clock pin sits on the trunk, 410 ps ahead of the register's.
Mending it needs a larger buffer or a copy of the register, that is, a
change of wires, and no route fitted in this session.

Final stage and sign-off
------------------------

``make top-final`` (``TOP_FINAL_FROM=6_vt``, 423 s) filled the rows, wrote the
netlist, DEF and SPEF, and timed each mode in a session of its own: func
and tiles_off setup -2.0 ps at SS, hold +4.0 ps at FF; shift setup
+1,727.9 ps. Its electrical report lists 15 pins over the slew limit at SS,
the same as sign-off's. The final netlist has 52,188 cells (fill and taps
left out), 6.9% of them SLVT. The GDS merge followed, and the picture in the
README is of this GDS.

Top sign-off run 08 (``runs/signoff-top-08.rst``) ends in ``SIGNOFF FAIL
kuching_dre (not signed off): 27 passed; failed: slack, clocks,
electrical``. The own checks on the final netlists pass: channels, grid
rows, clamps, SLVT share, UPF, scan shift (47 of 47 chains), four-state
reset and power-down simulations.

Left open in this run: the three sign-off misses. Commit ff15657 changes
ECO round 1 (placement estimates for the nets that its repairs change, and
the scan-input nets routed again in every round). A run of the changed
round 1 on the grid ECO's database was started after sign-off: setup
estimate +2.2 ps (the same gate enable), 1,121 hold buffers, 1,420 nets and
9,353 scan-input nets off. The kernel killed it for memory 1,559 s in,
during the router's pass 0 (23.7 GB resident), while sign-off run 08 ran
beside it; it wrote its checkpoint before routing, and nothing after.
