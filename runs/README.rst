Runs
====

Each run below decided something about the flow or the floorplan, and has its
own record beside this file. Setup timing is at the SS corner with 5% derates
and 27 ps of setup uncertainty. Up to placement the clocks are ideal and hold
only shows that nothing is broken. From the clock tree on, clocks are
propagated and hold is at the FF corner with 8 ps of uncertainty; the figures
are the flow's own, on estimated parasitics, unless the row says otherwise.
Overflow is from global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
   * - tile-01-reset-tree
     - Placement
     - 3.8 ps (-62.0 before the fix)
     - 0
     - 21.7 ps
     - not run
     - not run
     - 3,129.8 um2, 51.8%
   * - tile-02-outline
     - Placement
     - 1.0 ps
     - 0
     - 22.0 ps
     - not run
     - not run
     - 3,950.7 um2, 68.4%
   * - tile-03-early-sdc
     - Placement, early sign-off
     - 8.5 ps
     - 0
     - 23.9 ps
     - not run
     - not run
     - 3,957.6 um2, 54.5%
   * - tile-04-grid
     - Placement, drop study
     - 8.7 ps
     - 0
     - 23.9 ps
     - 0
     - not run
     - 4,003.6 um2, 55.1%
   * - tile-05-outline
     - Placement, early sign-off
     - -2.9 ps
     - -8.4 ps
     - 24.8 ps
     - 0
     - not run
     - 5,032.9 um2, 54.8%
   * - kuching_dre_placement
     - Placement, early sign-off
     - +8.5 ps (func)
     - 0
     - +12.4 ps
     - not run
     - not run
     - 6,150 um2 of top cells and taps, 21.8%
   * - landing-placement (tile)
     - Placement
     - -2.8 ps
     - -33.7 ps
     - +22.4 ps
     - not run
     - not run
     - 5,018.6 um2, 54.7%
   * - landing-placement (top)
     - Placement
     - +5.5 ps (func)
     - 0
     - +12.6 ps
     - not run
     - not run
     - 41,106 cells, 29.0%
   * - tile-06-clock-tree (first pass)
     - Clock tree
     - -53.9 ps
     - -6,339.9 ps
     - +6.8 ps
     - not run
     - not run
     - 5,515.3 um2, 60.1%
   * - tile-06-clock-tree (second pass)
     - Clock tree
     - -3.2 ps
     - -14.1 ps
     - +4.9 ps
     - not run
     - not run
     - 5,189.1 um2, 56.5%
   * - top-01-clock-tree
     - Clock tree
     - -140.5 ps (func), -87.5 ps (tiles_off)
     - -7,559.0 ps (func)
     - -176.9 ps
     - not run
     - not run
     - 51,410 cells, 85,693 um2, 29.4%
   * - tile-07-route
     - GDS, whole sign-off (signoff-tile-01)
     - -27.4 ps (sign-off, SS)
     - -524.2 ps
     - +1.5 ps (sign-off, FF)
     - 0
     - 0 router violations; DRC passes on 36 of 104 windows
     - 5,159.5 um2, 56.6%
   * - top-02-route
     - Global route, stopped; sign-off on the clock tree database
     - -1,427.5 ps (flow mode, at global route)
     - -6,569,633 ps
     - -258.0 ps
     - 34,422
     - not run
     - 46,137 cells
   * - top-03-route
     - Detailed route (see the record for how far)
     - -304.1 ps (func, after the tree); -2,569.0 ps (flow mode, at global route)
     - -2,580.6 ps (func, after the tree)
     - -106.2 ps (func, after the tree)
     - 72 congested gcells
     - not run
     - see the record
   * - tile-08-eco
     - ECO by Vt swap; not in the chain to GDS (patch shapes lost)
     - +14.4 ps (flow, SS); -27.4 ps stays
     - 0
     - +2.8 ps (flow, FF)
     - not run
     - sign-off GDS trace failed on 6 shapes
     - 262 cells swapped
   * - top-04-route
     - GDS, whole sign-off (signoff-top-01)
     - -327.5 ps (sign-off, func, SS); output setup -486.9 ps
     - -93.1 ns (sign-off, func, SS)
     - -168.5 ps (sign-off, func, FF)
     - 445 congested gcells
     - 15,311 router violations; 20 of 23 DRC items fail; 385 LVS shorts
     - 55,947 cells, 8,099.9 um2 of top cells
   * - top-05-trial
     - Placement and clock tree trials, tile views before routing
     - -517.5 ps (placement); -165.9 ps (func, after the tree)
     - -4,562.7 ps (func, after the tree)
     - +3.1 ps (func, after the tree)
     - not run
     - not run
     - 61,766 cells, 86,486 um2 with the tiles
   * - tile-09-rebuild
     - GDS after the Vt-swap ECO, whole sign-off (signoff-tile-02 before the ECO, signoff-tile-03 after)
     - +13.1 ps (flow, SS); met at sign-off (-2.8 ps before the ECO)
     - 0
     - -0.17 ps (sign-off, FF, one scan input)
     - 0
     - 0 router violations; DRC and LVS pass
     - 30,171 cells, 5,140.4 um2
   * - top-06-route
     - GDS (sign-off in signoff-top-02)
     - -125.3 ps (flow, extracted, func, SS); +0.3 ps after the tree
     - -20.4 ns (flow, extracted, func, SS)
     - -189.9 ps (flow, extracted, func, FF)
     - 125 congested gcells
     - 0 router violations
     - 48,542 cells without fill and taps
   * - tile-10-resize
     - GDS after resizing three drivers and a second Vt ECO (sign-off in signoff-tile-04, runs 04 and 05; run 05 PASS; release bars in signoff-tile-05, run 06 PASS)
     - +12.2 ps (sign-off, func, SS)
     - 0
     - +1.08 ps (sign-off, FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 30,171 cells, 5,140.5 um2
   * - tile-11-rebuild
     - The tile rebuilt from its RTL in one make call at 12 threads, GDS; sign-off on the full-rate power workload (tile sign-off run 07, PASS, in the run's record)
     - +12.2 ps (sign-off, func, SS)
     - 0
     - +1.08 ps (sign-off, FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 30,171 cells, 5,140.5 um2 (as run tile-10-resize)
   * - tile-12-m5
     - Tile routed again from run tile-11-rebuild's tree on M2 to M5, Vt ECO, resize, new hold ECO (188 buffers), GDS (tile sign-off run 08: FAIL on slew and port skew)
     - +13.3 ps (sign-off, func, SS)
     - 0
     - +7.9 ps (sign-off, FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 30,444 cells, 5,161.4 um2
   * - tile-13-skew
     - Resize stage again on run tile-12-m5's Vt ECO database: clock buffers above late port registers to SLVT, two BUFx24 nets split over BUFx6f; second Vt ECO, hold ECO (213 cells), GDS (tile sign-off run 09: PASS, 27 passed)
     - +13.4 ps (sign-off, func, SS)
     - 0
     - +7.2 ps (sign-off, FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 30,433 cells, 5,161.2 um2
   * - top-07-grid
     - Grid ECO on run top-06-route's routed database, GDS (sign-off in signoff-top-03); timing ECO stopped
     - -125.4 ps (sign-off, func, SS)
     - -20.3 ns (sign-off, func, SS)
     - -189.9 ps (sign-off, func, FF)
     - as top-06-route
     - DRC items pass on 621 sampled windows; LVS passes
     - 48,542 cells without fill and taps
   * - top-08-tree-trial
     - Eight trial clock trees on run top-07-grid's placement, two with the stage's repairs
     - -22.0 ps (trial 8, func, SS, 50 ps repair margin)
     - -41.4 ps
     - +5.0 ps in flow mode, -2.0 ps in func (trial 8)
     - not run
     - not run
     - not measured
   * - top-09-build
     - Top rebuilt from the floorplan: clock trunks along the L, new grid, scan order, shift constraints; routed, grid ECO, GDS
     - -122.0 ps (flow, extracted, func, SS)
     - -20.8 ns
     - -55.8 ps (flow, extracted, func, FF)
     - 84 congested gcells, 90 overflow; 1 router marker left
     - not run
     - 50,920 cells without fill and taps
   * - top-09-build, timing ECO (sign-off in signoff-top-04)
     - Slew, setup and hold repair on the routed database, 2,967 nets routed again, GDS
     - -131.9 ps (sign-off, func, SS)
     - -21.16 ns (sign-off, func, SS)
     - -3.5 ps (sign-off, FF)
     - 1 router marker left (the same)
     - DRC items pass on 621 sampled windows; LVS passes
     - 53,467 cells without fill and taps
   * - top-10-eco2 (first run; no sign-off)
     - Second timing ECO round on run top-09-build's round 1, tile views on the tile's SPEF: sizing and Vt swaps, repeaters, hold; routed and extracted, then its database lost (see the record)
     - -23.0 ps (flow, extracted, func, SS)
     - -23.6 ps
     - -11.9 ps (flow, extracted, FF)
     - 3 router markers at the notch's edge
     - not run
     - not measured
   * - top-10-eco2 (fifth run: the fourth run's checkpoint routed; sign-off in signoff-top-05)
     - The same round's repairs, routed from ``6_eco2_placed.odb`` with keep-off strips on M4 and M6 (``make top-eco2-route``), final stage and GDS
     - -21.9 ps (flow, extracted, func, SS); -24.4 ps (sign-off, func, SS)
     - -21.9 ps; -26.4 ps (sign-off)
     - -12.0 ps (flow, extracted, FF); -12.1 ps (sign-off, FF)
     - 1 router marker, against the keep-off strip that the stage removes; sign-off's routing check reads 0 violations
     - DRC items pass; LVS passes
     - 53,757 cells without fill and taps
   * - top-11-eco3 (third ECO round; sign-off in signoff-top-06 and 07)
     - ECO round 3 on round 2's routed result: the skid gate's clock-gate copies in SLVT, 21 hold buffers out of their enables' fan-in, two buffers ahead of ``scan_in[38]``'s wire buffer, sizing, hold repair with 10 ps more at the tiles' clock pins; routed (0 markers), final stage and GDS
     - +13.4 ps (flow, extracted, func, SS); +13.4 ps (sign-off, func, SS)
     - 0
     - +4.5 ps (flow, extracted, FF); +4.5 ps (sign-off, FF)
     - 0 router markers; sign-off's routing check reads 0 violations
     - DRC items pass; LVS passes
     - 53,882 cells without fill and taps
   * - top-12-m7-trial
     - Top rebuilt on the register port repair with M7 alone open over the tiles, tree aligned on the 288.0 ps tile latency; stopped at global route
     - -9.9 ps (flow, func, SS, after the tree)
     - -10.8 ps
     - +0.3 ps (flow, FF, after the tree)
     - 10,149 congested gcells, overflow 23,675 (vertical, over tiles 4 to 7)
     - not run
     - 50,701 cells at global route
   * - top-13-m5-tile-trial
     - Top rebuilt on the tile views of run tile-12-m5 (before its hold ECO) with M6 and M7 open over the tiles; stopped after global route
     - -53.5 ps (probe, global-route parasitics, func, SS)
     - -2.65 ns
     - -16.3 ps (probe, FF)
     - 107 congested gcells, overflow 155
     - not run
     - not measured
   * - top-14-build
     - Top built on the tile of run tile-13-skew (signed off): detailed route, grid ECO, timing ECO round 1 routed again, Vt ECO, final stage and GDS; sign-off run 08 fails slack, electrical and clocks
     - -2.0 ps (sign-off run 08, func, SS; -59.9 ps routed before the ECOs, -107.8 ps after round 1)
     - -2.0 ps
     - +4.0 ps (sign-off run 08, FF)
     - 61 congested gcells at global route; 0 router markers after round 1
     - pass (sign-off run 08)
     - not measured
   * - top-15-skew
     - Round 1 on placement estimates (trial, not used); then the clock-pin ECO in two passes on run top-14-build's Vt ECO database, each routed again, final stage and GDS; sign-off run 09 passes
     - +3.2 ps (sign-off run 09, func, SS; -72.7 ps for the trial round 1, -2.0 ps before the clock-pin ECO)
     - 0
     - +4.6 ps (sign-off run 09, FF; -17.9 ps for the trial round 1)
     - 0 router markers after each pass
     - pass (sign-off run 09)
     - not measured
