Top run 15: round 1 on placement estimates, and the clock-pin ECO
=================================================================

This run continues run top-14-build in the same build folder, from the same
routed database and grid ECO. It tried ECO round 1 with placement estimates
for the nets that its repairs change (commit ff15657), and then added a
clock-pin ECO stage on run top-14-build's Vt ECO database to mend the three
misses of top sign-off run 08. Every command ran at 14 threads in a
worktree whose ``build`` is the shared build folder.

Round 1 on placement estimates
------------------------------

``make top-eco-route`` routed the checkpoint that the changed round 1 had
written before routing in the previous session (estimate +2.2 ps of setup,
1,121 hold buffers). The route took 5,501 s with a 26.8 GB peak and ended
with 0 markers. On its own extraction the round read:

.. list-table::
   :header-rows: 1

   * - Round 1
     - Setup, func, SS
     - Hold, FF
     - Slew pins over 0.32 ns
   * - wire RC alone (run top-14-build)
     - -107.8 ps, TNS -1.53 ns
     - +0.6 ps
     - 15
   * - placement estimates (this run)
     - -72.7 ps, TNS -3.58 ns, 237 endpoints
     - -17.9 ps, 5 endpoints under 4 ps
     - 6

The worst setup paths run from the prefix gates' enable registers through
``place14685`` (BUFx10, 80 loads) and ``place14684`` (BUFx2 in SLVT, 19
loads, 181.9 ps) into ``u_compose.pair_map``. A threshold-voltage swap
cannot mend a BUFx2 that is already SLVT, and the Vt ECO's hold passes only
slow cells down by one Vt. Round 1 with the wire RC alone, followed by the
Vt ECO, had reached -2.0 ps and +4.0 ps. Commit 8c517f9 therefore puts
round 1 back on the wire RC alone and moves the slew repair into the new
clock-pin ECO. This round's database is kept in
``build/kuching_dre/trial_eco_estimates`` and is used for nothing else.

Clock-pin ECO
-------------

``make top-skew`` (``flow/top/skew_eco.tcl``) reads run top-14-build's Vt
ECO database and its extraction (``6_vt.spef``, made by ``flow/common/spef.tcl``). It
finds the port registers by query: 298 for ``clk``, against the 247 that
sign-off counts. Their mean clock arrival in the flow is 727.6 ps at SS,
with the 5% late derate. The stage took these steps:

- Tile 6's ``iso_n_tile`` register, 108.2 ps after the mean, moved from
  ``clk_near_3_out`` to ``clknet_0_clk_local_6_out``, 32.1 um away. Tile 7's,
  32.6 ps after the mean, moved to ``clknet_0_clk_local_7_out``. The latest
  port register then read +19.1 ps on estimates.
- Twelve slew drivers were sized up over six passes, which left 5 pins over
  the limit. Each of these is on a net of 137 to 175 um from the elbow up
  the vertical arm, and one is behind a BUFx16f. Each of those nets got a
  BUFx12f repeater halfway to its far load, and no pin was left over the
  limit on estimates.
- The shared enable register of the tile clock gates launches the -2.0 ps
  path to ``gen_tile_clock[3]``'s gate. It moved to a leaf 20.2 um away
  whose sinks arrive 11.1 ps earlier, within its own setup room (225.2 ps)
  and hold room (20.9 ps).
- Hold in the flow mode then read -16.4 ps at FF on 72 endpoints. The hold
  repair put in 76 buffers (+5.0 ps). After legalizing the 93 new and
  resized cells with every other cell locked, it read +2.6 ps on estimates,
  and setup +8.7 ps.
- 183 nets lost their wires for routing.

The first two runs of the stage stopped before it wrote anything. The first
was stopped in detailed routing, once its log showed the 5 slew pins and
the hold miss, which it had no step for. The second stopped in
``insert_buffer`` with ``EST-0104`` (inconsistent parasitics state) right
after the sizing. Its third run is the one above.

The detailed route of the third run took the router through seven passes
(1,280, 385, 376, 21, 2, 2 and 0 markers) and ended with 0 violations. The
stage ran 3,758 s with a 33.6 GB peak. On its own extraction it reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run top-14-build's Vt ECO)
     - After the clock-pin ECO
   * - Setup, func, SS
     - -2.0 ps
     - +3.3 ps
   * - Hold, FF, flow mode
     - +4.0 ps
     - +4.3 ps
   * - Latest port register of ``clk`` after the mean, SS
     - +108.2 ps
     - +19.1 ps

Its final stage (``TOP_FINAL_FROM=6_skew``, 296 s) read func and tiles_off
setup +3.3 ps at SS, hold +4.3 ps at FF and shift setup +1,728.1 ps. One
pin stayed over the slew limit: ``_47029_/A2`` at 0.331 ns at SS, at the
end of a 150 um net whose driver the stage had sized under the limit on
estimates.

Second pass
-----------

``make top-skew2`` runs the same stage on the first pass's routed database
and extraction (``SKEW_FROM=6_skew``, ``SKEW_OUT=6_skew2``), with setup and
hold repaired only below 0 ps. No port register was over the aim and no
path missed setup or hold. One driver was sized up, which brought the slew
pins to 0 on estimates, and 2 nets lost their wires. The route took five
passes (352, 327, 326, 5 and 0 markers) and the stage 3,131 s, with a 31.0
GB peak. Most of that time is the router's full passes over the die, even
for two nets. On its own extraction the stage reads func setup +3.2 ps at
SS and hold +4.6 ps at FF.

Final stage and sign-off
------------------------

``make top-final`` (``TOP_FINAL_FROM=6_skew2``, 256 s) read func and
tiles_off setup +3.2 ps at SS, hold +4.6 ps at FF and shift setup
+1,728.1 ps, with no pin over the slew limit. The GDS merge and the picture
in the README followed.

Top sign-off run 09 (``runs/signoff-top-09.rst``) ends in ``SIGNOFF PASS
kuching_dre: 30 passed``. Port skew of ``clk`` reads 18.4, 22.4 and 36.1 ps
at SS, TT and FF against 44.4 ps, and the worst slew at SS 0.313 ns.
``make flat-sta`` on its folder ends in ``FLAT STA PASS`` (func setup
+3.2 ps, hold +4.6 ps). The own checks on the final netlists pass: tile
floorplan, channels, grid rows, clamps, SLVT share, UPF, scan shift,
four-state reset and power-down simulations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 08 (top-14-build)
     - Sign-off run 09 (this run)
   * - Setup, func, SS
     - -2.0 ps
     - +3.2 ps
   * - Hold, FF
     - +4.0 ps
     - +4.6 ps
   * - Port skew of ``clk``, SS
     - 103.2 ps
     - 18.4 ps
   * - Pins over 0.32 ns at SS
     - 15
     - 0

Left unchecked: whether the clock-pin stage's port-register query, which
finds 298 registers for ``clk`` where sign-off counts 247, would miss a
register that sign-off counts. Its mean (727 ps in the flow, with the late
derate) is not sign-off's (682.5 ps, without it), so its 30 ps aim is only a
guide; sign-off's own figure is the one above.
