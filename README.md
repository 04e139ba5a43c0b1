# Kuching-DRE

Kuching-DRE is the find-and-replace engine of one query pipeline: rows arrive on
a 64-bit AXI4-Stream, every match of one compiled DFA pattern is replaced by a
string of up to 32 bytes, and the rows leave on a second stream. Eight identical
hardened tiles (`dre_tile`, on the switched supply VDD_SW) run the DFA
speculatively on 32-byte chunks, one chunk each, and an always-on top
(`kuching_dre`, on VDD) composes their state maps, stitches matches across
chunk boundaries and writes the rows out through two `fakeram_256x64` staging
SRAMs. The target is ASAP7 at 1.125 GHz (888 ps).

![Routed top](doc/images/kuching_dre_route.png)

The routed top above is an L around the chip's DRAM controller (the notch,
upper right, blocked on every layer). Tiles 0 to 3 lie along the bottom arm
under the spine channel, tiles 4 to 7 up the left arm beside the trunk
channel, and the top's logic and both SRAMs fill the elbow. Each tile
(123.984 x 77.490 um, all 253 signal pins on its top edge) is the same
hardened block, placed upright eight times. The picture is of run
top-15-skew, the signed-off top; `make top-route-picture` draws it from the
current `final.gds`.

## Status

Only a `signoff` run that ends in `SIGNOFF PASS` at every level is a
sign-off of the design. **The current sources are signed off at both
levels.** The tile is run tile-13-skew (tile sign-off run 09, `SIGNOFF PASS
dre_tile: 27 passed`, and its release run 10, 28 passed). The top is run
top-15-skew: run top-14-build's route, grid ECO, timing ECO round 1 (its nets
routed again) and Vt ECO, then two passes of a clock-pin ECO that moves the
clock pins of late port registers and of a register that launches a setup
miss, sizes up or repeats the drivers of slow edges and repairs hold, each
routed again. Top sign-off run 09 on it (scripts of commit e11fbce;
`runs/signoff-top-09.rst`) ends in `SIGNOFF PASS kuching_dre: 30 passed;
not applicable: frozen, antenna, rebuilt, record`. Setup is +3.2 ps at SS,
hold +4.6 ps at FF, port skew of `clk` 18.4 ps at SS (36.1 ps at FF)
against 44.4 ps, and the worst slew 0.313 ns against 0.32 ns. Among the
checks that pass are the bench (16 of 16), the gate-level simulation of the
final netlist (24 of 24, the register port's run `regs+reg_timing`
included), the planted rate fault (caught), the static drop at the tile's
full-rate power (1.17% on VDD, 1.40% on VDD_SW and 1.37% on VSS against
1.6%), DRC and LVS. Flat timing of both levels on that run's data passes
(`make flat-sta`: setup +3.2 ps, hold +4.6 ps), and so do the project's own
checks on the final netlists. No release run (`--release`) was made at the
top.

The top sign-off run before it, run 08 on run top-14-build
(`runs/signoff-top-08.rst`), failed slack (-2.0 ps on the enable of
`gen_tile_clock[3]`'s gate), electrical (15 pins over the slew limit, worst
0.517 ns, behind ECO round 1's wire buffers) and clocks (port skew 103.2 ps
on tile 6's `iso_n_tile` register). The clock-pin ECO (`make top-skew`,
`top-skew2`; `runs/top-15-skew.rst`) mends all three.

The current sources differ from the earlier layout that passed at both
levels (below) in five ways:

* the register port takes `reg_we`, `reg_addr` and `reg_wdata` four `clk`
  edges after the first sample of `reg_req` (3,552 ps), not two (1,776 ps,
  less than their 2.0 ns budget), and the constraints bound the paths from
  `reg_clk` to `clk` to 3,108 ps (commit 9ba5c8f); the top testbench's run
  `regs+reg_timing` drives the address and data 1.93 ns after the request over
  every `clk` phase, and fails on the earlier RTL;
* the tile routes its signals on M2 to M5, so that the top's wires over the
  tiles on M6 and M7 run beside no tile signal (commit 04bc906; a top with M7
  alone open over the tiles overflowed at global route, run top-12-m7-trial);
* the tile's power, which the top counts for each tile in its static drop, is
  judged on the testbench run `full_rate` (windows back to back, every byte
  kept, no tracker merges): 10.05 mW against 8.71 mW on the earlier workload
  (commit 60fff59, tile sign-off run 07);
* the top's sign-off configuration plants the rate fault again
  (`tests/faults/slow_read_side.patch`, caught by the `workload` run:
  `bytes_per_kcycle` 7874 below 7990, `signoff --only faults`); every
  earlier top sign-off run reported it as not applicable.
* in the functional modes `scan_in` keeps a nominal 5% of the core period
  (44 ps) outside, as `scan_out` does, in place of a quarter (222 ps), since
  the tester drives it only in shift (commit 2e2c5e0); with the quarter, flat
  timing of sign-off run 08's data missed func setup by 40.6 ps from
  `scan_in[24]` to tile 3's first scan register.

The tile of the current sources, routed on M2 to M5, is signed off: run
tile-13-skew (scripts of commit 14dbfae) repairs the two items that failed in
its sign-off run 08 on run tile-12-m5, and tile sign-off run 09 ends in
`SIGNOFF PASS dre_tile: 27 passed`, and its release run 10
(`--release`, against run 09's record) ends in `SIGNOFF PASS dre_tile: 28
passed`. Port skew reads 33.4, 34.1 and 37.0 ps
at SS, TT and FF against 44.4 ps (run 08: 46.1 ps at SS), since the clock
buffers above the late port registers are now SLVT. Slew reads at most 0.319
ns against 0.32 ns (run 08: 0.367 ns), since the loads of the two SLVT
BUFx24 buffers are split over BUFx6f buffers. Setup is +13.4 ps, hold +7.2
ps, power 10.19 mW and the static drop 0.102%. The tops of runs
top-14-build and top-15-skew are built on this tile.

The earlier layout that passed at both levels is the tile of run tile-10-resize
(tile sign-off runs 05 and 06, the latter with `--release`; run
tile-11-rebuild gave the same tile from a clean build folder, and its
sign-off run 07 passed on the full-rate workload) and the top of run
top-11-eco3 (sign-off run 07, `SIGNOFF PASS kuching_dre: 29 passed`, scripts
of commit feb279f). That top's databases were built stage by stage over
several sessions and are not kept; the table below gives its figures from the
run records, and flat timing and the project's own checks passed on it. It
was not a release (`signoff run --release` never ran at the top).

That top was built from its floorplan in run top-09-build, with a clock
distribution designed for the L (a root at the inner corner, a trunk along
each arm with a tap per tile, local trees per bay; `doc/floorplan.rst`,
"Clock tree"), a power grid whose every row is crossed by straps of both
nets, and scan chains that start and end within 75 um of their ports. Three
timing ECO rounds on its routed database followed (`make top-eco`,
`top-eco2`, `top-eco3`), each routed again in detail. Rounds 2 and 3 carry
edits named for that database (cells and nets by name), which a rebuilt
database does not hold, and its generated names (`wire26630`, `place13972`)
can name other cells in a new database. The current build therefore runs
round 1, the Vt ECO (`make top-vt`) and the two passes of the clock-pin ECO
(`make top-skew`, `top-skew2`), whose edits are found by query. Round 1 times
the nets that its repairs make on the wire RC alone; with placement estimates
for them, its routed result read -72.7 ps of setup and -17.9 ps of hold
(run top-15-skew), beyond the later stages' reach. Rounds 2 and 3 stay in the tree,
outside the build; round 2 ran with the scripts of commit c19e422 and round 3
with those of commit 60fc77c.

RTL was frozen at commit b1032a9. Four changes followed, each with the
report that called for it: e7a8846 (the tile's assertions wait for the first
reset; the top's gate-level simulation failed at time 0), 7fc80e1 (each
tile's clamps take `iso_n` through a register beside the tile; output setup
missed by 486.9 ps), 1de367e (each tile's reset from a register of its own;
the tile's `rst_n` budget missed by 252.4 ps) and 9ba5c8f (the register port
takes its address and data four `clk` edges after the request is first
sampled; a read whose address trailed `reg_req` by 1.93 ns was performed as a
write of the earlier bus value). Any further RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Each figure in the table names its run: the tile's come from run
tile-10-resize (the same tile as run tile-11-rebuild) and its sign-off runs
05 and 07, or from run tile-13-skew and its sign-off run 09 (or run
tile-12-m5 and sign-off run 08) where the row says so, the top's from run top-15-skew and its sign-off run 09 (the current sources), run top-14-build and its sign-off run 08, or run top-11-eco3 and its sign-off runs 06 and 07, or
from the earlier runs that the row names (run top-10-eco2 and sign-off run
05, scripts of commit c19e422; run top-09-build and sign-off run 04, scripts
of commit 0ac868a; run top-07-grid and sign-off run 03). Sign-off figures are
recorded in `runs/signoff.csv`, and each run has a record in `runs/`.

| Target (specification) | Measured | Where it comes from |
|---|---|---|
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | Tile: setup +12.2 ps in func at SS, routed and extracted (runs tile-10-resize and tile-11-rebuild); +13.4 ps routed on M2 to M5 (run tile-13-skew, sign-off run 09; +13.3 ps in run tile-12-m5, sign-off run 08). Top: **+3.2 ps at SS in func and tiles_off, on the enable of `gen_tile_clock[3]`'s gate (sign-off run 09, run top-15-skew)**; +130.5 ps at TT, shift +1,728.1 ps, output setup +19.8 ps (`scan_out[22]`). Run top-14-build read -2.0 ps on the same endpoint (sign-off run 08). The earlier layout read +13.4 ps after its third ECO round (sign-off runs 06 and 07, run top-11-eco3). Paths to and from the SRAMs are estimates: the kit's `fakeram_256x64` has one timing view, used at every corner with a 10% derate | tile sign-off runs 05, 07, 08 and 09; top sign-off runs 03 to 09 (`runs/signoff-top-09.rst`) |
| Hold at FF, 8 ps uncertainty | Tile: +1.08 ps (runs tile-10-resize and tile-11-rebuild); +7.9 ps after the hold ECO of run tile-12-m5, +7.2 ps in run tile-13-skew (sign-off run 09). Top: **+4.6 ps at FF in every mode (sign-off run 09, run top-15-skew)**, `prefix_2[12]` to the scan input of `prefix_6[2]`; +4.6 ps at TT, +5.6 ps at SS. Run top-14-build read +4.0 ps (sign-off run 08), the earlier layout +4.5 ps (sign-off runs 06 and 07). SRAM paths are estimates, as for setup | tile sign-off runs 05, 07, 08 and 09; top sign-off runs 03 to 09 |
| Clock: port registers within 5% of the period of the mean arrival, clock pin slew 60 ps at TT | Tile: 33.4, 34.1 and 37.0 ps at SS, TT and FF against 44.4 ps (0 of 6,856 port registers over), clock pin slew 18.9 ps at TT (tile sign-off run 09; run 08 read 46.1 ps at SS). Top: **port skew of `clk` 18.4, 22.4 and 36.1 ps at SS, TT and FF against 44.4 ps (0 of 247 port registers over), `reg_clk` 39.9 ps against 200 ps, clock pin slew 47.2 ps at TT (sign-off run 09, run top-15-skew)**. Run top-14-build read 103.2 ps at SS on tile 6's `iso_n_tile` register (sign-off run 08), the earlier layout 30.4, 36.5 and 40.1 ps (sign-off runs 06 and 07) | tile sign-off runs 08 and 09; top sign-off runs 03 to 09 |
| Modes func, tiles_off, shift | Both levels timed by sign-off in every mode on extracted parasitics | as above |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000; the planted fault `slow_read_side` (one read cycle lost in 64) reads 7874 and fails the run | testbench run `workload`, sign-off bench check at both levels; the top's sign-off runs 08 and 09 (`faults`) |
| Register port: address, write flag and data may trail `reg_req` by up to 2.0 ns | 280 accesses with the bus changing 1.93 ns after the request, every one of 32 `clk` phase bins met by writes and reads, all read back and `ERROR` 0; fails on the RTL before commit 9ba5c8f; passes on the RTL and on the final netlist of run top-15-skew with the tile of run tile-13-skew | testbench run `regs+reg_timing` (`tb/README.rst`); sign-off run 09's bench and gatesim (24 of 24) |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | 28,238 synthesized at `NSTATES` 20 (run tile-09-rebuild), 30,171 routed (without fill and taps, run tile-10-resize) | tile synthesis and run tile-10-resize |
| Top about 17,000 cells of its own, ceiling 34,000 | 33,798 synthesized from the current sources as sign-off run 09 counts them; 33,815 in run top-06-route (33,825 in the flow's report, which counts the 8 tiles and 2 SRAMs; over the estimate, under the ceiling), 48,542 routed (fill and taps left out) in run top-07-grid, 53,882 in run top-11-eco3's final netlist, 52,188 in run top-14-build's, 52,269 in run top-15-skew's (52,259 placed cells as sign-off run 09 counts them) | synthesis of run top-06-route, runs top-07-grid, top-11-eco3, top-14-build and top-15-skew (`final_cells.rpt`) |
| SLVT at most 28% of cells | tile 3.5% of 30,433 cells (run tile-13-skew), top 6.9% of 52,269 (run top-15-skew; 6.9% of 52,188 in run top-14-build), fill and taps left out; 3.2% and 4.8% in runs tile-10-resize and top-11-eco3 | `flow/common/cell_report.py` on both `final.v` |
| Tile utilization 58% | 56.4% routed (5,173.2 um2 of cells and taps in 9,177 um2, run tile-10-resize); 56.6% (5,193.8 um2) in run tile-13-skew; within the final band of 56 to 60% | floorplan check on the tile's `final.odb` (`scripts/check_floorplan.tcl`), also its pins, layers and 5 chains of 1,371 or 1,372 |
| Channels between tiles at most 12 um | 2.16 um (tiles 0 to 3), 10.8 um (tiles 4 to 7) | `scripts/check_channels.tcl` on the top's `final.odb` (runs top-11-eco3, top-14-build and top-15-skew) |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | Tile: 0.095% on VDD_SW, 0.098% on VSS at 10.05 mW on the full-rate run (tile sign-off run 07), 0.100% at 10.15 mW routed on M2 to M5 (run 08), 0.101% on VDD_SW and 0.102% on VSS at 10.19 mW (run 09); 0.082% and 0.103% at 8.71 mW on the earlier workload (run 05). Top, with each tile at the 10.19 mW of its full-rate run and each SRAM at 4 mW (an estimate, since the kit's SRAM model is abstract): **1.17% on VDD, 1.40% on VDD_SW and 1.37% on VSS (8.20, 9.79 and 9.58 mV; every `ir` item passes) on run top-15-skew (sign-off run 09; the same on run top-14-build, sign-off run 08)**. Run top-11-eco3 read 1.455%, 1.196% and 1.471% with each tile at 8.71 mW and each SRAM at 7.25 mW, the counts of that run | tile sign-off runs 05, 07, 08 and 09; top sign-off runs 04 to 09 (`runs/signoff-top-09.rst`) |
| Every tile output clamped | The clamp check follows all 938 tile output bits and each tile's enable to its own register of `iso_n`; passes on the top's final netlists of runs top-11-eco3, top-14-build and top-15-skew. An earlier version of the check read only 34 bits of OpenROAD's netlists | `scripts/check_clamps.py`, its test with five planted faults |
| Scan chains balanced, levels within 5% | tile 5 chains of 1,371 or 1,372; every one of the 47 chains shifts a random stream intact on the final netlists (runs tile-13-skew with top-14-build, and with top-15-skew) | `make scan-sim` (also on runs tile-10-resize and top-11-eco3), tile floorplan check |
| Four-state simulation: no control output unknown after reset | pass on the synthesized top and on both final netlists; on run tile-13-skew's tile netlist alone and inside the synthesized top (`scripts/power_sim.py --bench tile_xcheck` and `top_xcheck`) | `make xcheck` (runs tile-10-resize and top-09-build after its timing ECO, and tile-13-skew with top-14-build and with top-15-skew); `make xcheck-netlist` on run top-11-eco3 |
| Tiles powered down mid-stream: nothing unknown past the clamps, next row correct | pass on the synthesized top and on both final netlists; on the synthesized top with run tile-13-skew's tile netlist (`scripts/power_sim.py --bench power`, 538 s) | `make power-sim` (runs tile-10-resize and top-09-build after its timing ECO, and tile-13-skew with top-14-build and with top-15-skew); `make power-sim-netlist` on run top-11-eco3 |
| UPF for both domains, read by a tool | read by OpenROAD; the check traces each clamp's enable back to `iso_n`; passes on the top's `final.odb` of runs top-11-eco3, top-14-build and top-15-skew | `make upf-check`, its test with seven broken copies |
| Flat timing of the whole design | **passes** on sign-off run 09's data (run top-15-skew) with the tile's sign-off run 09: func and tiles_off setup +3.2 ps at SS, hold +4.6 ps at FF and +5.6 ps at SS in every mode, hold inside each tile +9.6 ps as the tile alone, shift setup +1,728.1 ps. It failed on sign-off run 08's data (func setup -40.6 ps from `scan_in[24]` into tile 3, with a quarter of the period outside on `scan_in` in func) | `make flat-sta` on sign-off run 09's folder (7 sessions one at a time, 941 s) |
| Coverage 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | sign-off coverage at both levels (tile sign-off run 07; top sign-off run 09) |
| Mutants 26 of 30, 14 of 20 in control logic | tile 29 and 20, top 26 and 17 (the same seven survivors as before the register port repair); every survivor argued equivalent in the bench documents | tile sign-off run 07; top sign-off run 09 |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at `NSTATES` 20 with the register port's late capture,
both testbenches (every mutant survivor killed or argued equivalent; the
top's register timing run and the tile's full-rate run), constraints for
every mode (shift written from the tester's behaviour), the tile's flow to
GDS with its ECO stages, the top's flow to a merged GDS with the clock
distribution along the L, the grid ECO, timing ECO round 1, the Vt ECO and
the clock-pin ECO, the sign-off of the current sources at both levels (tile
runs 09 and 10, the latter with `--release`; top run 09 on run
top-15-skew, with the register port's test on the final netlist, the planted
rate fault and the static drop at the tile's full-rate power), flat timing
of both levels on that data, the earlier layout's sign-off (tile runs 05 and
06, top run 07), the hand-off views (`make handoff`, 29 files, written from
run top-15-skew's layout) and the integration notes (`doc/integration.rst`,
on that layout), and the project's own checks (flat timing, scan shift,
four-state reset and power-down simulations, UPF read-back, clamps, SLVT
share, utilization, channels, the grid's row reach, the top's static drop,
the planted faults named in the sign-off configurations, and the tile's
timing under a full fill of the layers above it), each seen to fail on a
bad input. The own checks passed on run top-15-skew's netlists.

Open, largest first:

- The tile's timing views are scalar, made at a 0 ps edge on every data
  input and at one clock edge a corner (115.9 ps at SS). On sign-off run 08's
  data, flat timing read the setup into tile 3's `scan_in[2]` 46 ps worse
  than the top alone did on the views: a 42 ps data edge adds about 19 ps in
  the tile, and tile 3's SLVT clock gate edges its pin at 80.6 ps, so its
  registers are clocked about 24 ps earlier than the view assumes. Flat
  timing is therefore the check of the tile's inputs, and it passes on the
  signed-off data. The views were not made again.
- Coupling between the levels: each level is extracted alone, and no timing
  run holds the capacitance between a top wire and a tile wire. The tile
  now keeps M6 and M7 free of signals, so the top's wires there run above
  tile wires, never beside them. With every free M6 and M7 track over the
  tile of run tile-13-skew filled by floating wires (4,029 wires, 217,744 um;
  `scripts/tile_top_fill_margin.py`, 766 s at 3 threads), its worst setup at
  SS falls from +13.36 to +9.66 ps, and no endpoint loses more than 0.46 ps
  of hold at FF (worst hold +7.22 to +7.34 ps). Counting the fill's
  capacitance twice (a neighbour switching against the tile wire) gives
  setup -0.94 ps and a hold loss of at most 1.21 ps. On run tile-12-m5 the
  same script read +13.29, +9.50 and -0.59 ps. The tile's margins therefore
  cover the coupling of the top's M6 and M7 wires with quiet neighbours (3.7
  ps of setup, 0.5 ps of hold) but not a full fill switching against it. The
  top uses a few percent of those tracks (7.7% of M6 and 3.5% of M7 over the
  whole die at run top-14-build's global route; run top-15-skew's routed top
  has 57,304 um of M6 and 40,151 um of M7), not measured over the tiles
  alone.
- No release 1.0 and no `make signoff` from a clean checkout. The tile's
  flow takes about 1 h 20 min and its sign-off 22 min; the top's (route about
  3 hours, ECO rounds of 2 to 4 hours each, sign-off about 1.8 hours) takes
  longer than one working session, and a build folder does not outlive the
  machine, so a clean build must run across sessions from its stamped stages
  on one machine.
- The project's own checks ran one by one on run top-15-skew's netlists,
  with make kept off the upstream stages, not as one `make own-checks`.
- Margins are thin: setup +3.2 ps at SS and hold +4.6 ps at FF at the top,
  and +7.2 ps of hold inside the tile; the worst slew pin at SS reads 0.313
  ns against 0.32 ns, and port skew 36.1 ps against 44.4 ps at FF (sign-off
  run 09).
- The clock-pin ECO finds 298 port registers of `clk`, where sign-off counts
  247, and aims within 30 ps of its own mean, which carries the late derate.
  Sign-off's figure is the one that counts; the two lists were not compared.
- A clean rebuild of the top would run round 1 from its current script
  (commit 8c517f9), which is the script that made run top-14-build's round 1
  but for the shared procedures moved to `flow/top/eco_common.tcl`; this was
  not rebuilt from scratch.
- The earlier top's tree was aligned on a tile latency of 202.9 ps at SS,
  where the tile's registers see 288.0 ps, so they were clocked about 85 ps
  after the top's. The tree stage of run top-12-m7-trial aligned on 288.0 ps
  (tile pins at 375.7 to 394.3 ps, registers at 626.2 to 706.3 ps at SS).
  Alignment is at SS only (review C2).
- The top's DRC passes on the windows that sign-off draws (621 of 3,102 in
  runs 04 and 09); the others were not checked. The kit's `fakeram_256x64` has an
  empty GDS cell, so DRC and LVS around the SRAMs are estimates: they see
  the SRAM's abstract only.
- The hand-off has no LEF or Liberty of the top itself. The chip must take
  the block from its GDS, netlist, SPEF and SDC.
- Buffering with the output stalled is 194 beats from a source that offers a
  beat in every cycle, set by the 64-entry decision queue and the mark
  store's three windows, and at least 98 beats from any source, set by the
  ring's 64 units when a pausing source makes one-beat windows. No
  requirement sets these figures, and no beat is lost.

Deviations from the requirements are listed in `doc/specification.rst`,
section "Deviations": the longest match is 256 byte positions, beats keep their
lanes so a partial last beat costs a whole cycle, and the top's own cells
(33,815 after synthesis in run top-06-route) are near twice its estimate of
17,000.

## Using the repository

You need the installed tools of the ASAP7 flow (Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, KLayout) and the `signoff` command, which is the
project's sign-off tool. The kit is read from `$PDK_ROOT` and `$FLOW_HOME` in
place.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (the project's test command, run by `.ci/run`) |
| `make tile-synth`, `tile-floorplan`, `tile-pdn`, `tile-gplace`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-resize`, `tile-hold`, `tile-final` | Tile flow by stage, each restarting from the last checkpoint whose inputs are unchanged; the tile routes its signals on M2 to M5; `tile-eco` swaps Vts on the routed tile's SPEF, `tile-resize` swaps the clock buffers above late port registers to SLVT, upsizes SLVT drivers of slow transitions, splits the loads of a SLVT BUFx24 over SLVT BUFx6f buffers, and routes their nets and the scan-enable nets again, a second Vt round follows on the resized tile's SPEF (`7_eco2`), `tile-hold` adds hold buffers and routes their nets, and `tile-final` fills, extracts, writes the netlist, DEF, SPEF and GDS |
| `make tile-views` | LEF and Liberty (SS, TT, FF, each in a session of its own) of the routed tile for the top |
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-cts`, `top-groute`, `top-route`, `top-grid`, `top-eco`, `top-vt`, `top-skew`, `top-skew2`, `top-final` | Top flow by stage; `top-grid` brings a routed database's grid to the grid stage's (it cuts M6 and M7 straps back from the tiles, and draws the wide M8 below the spine), `top-eco` is the timing ECO round on the routed database (its nets routed again), `top-eco-route` routes and times it again from the checkpoint that it writes before detailed routing, `top-vt` swaps threshold voltages on its routed database with no wire changed (`VT_FROM`, default `6_eco`), `top-skew` moves the clock pins of late port registers and of registers that launch setup misses to other nets of their clock, sizes up or repeats the drivers of slow edges and repairs hold, on the Vt ECO's database, with the changed nets routed again, `top-skew2` is a second pass of it on its own routed result, and `top-final` reads `6_skew2`, or another stage with `TOP_FINAL_FROM`. `top-eco2`, `top-eco3` and `top-eco2-route` are the further rounds of run top-11-eco3, which the current build does not use |
| `make tile-signoff`, `top-signoff` | The whole `signoff` run of one level |
| `make own-checks`, `own-checks-test` | The project's own checks on the final databases and netlists, and each on its bad input |
| `make scan-sim`, `xcheck`, `power-sim`, `upf-check`, `flat-sta` | One own check; each has a `-test` target |
| `python3 scripts/tile_top_fill_margin.py --out DIR` | The tile's timing with every free track of the top's layers over it (M6 and M7) filled, against the plain extraction |
| `make handoff` | In `build/handoff`: GDS, netlist, SPEF per corner, SDC per mode, UPF and the clamp and power-down results of both levels, and the tile's LEF (with its open-shapes file) and Liberty at SS, TT and FF; it fails on missing or stale inputs |
| `make integration-tables`, `make top-route-picture` | The pin, supply and bump tables of `doc/integration.rst`, and the routed top's picture, from the top's `final.odb` and `final.gds` |
| `make signoff` | Every level from its sources to GDS, both sign-off runs and the own checks (hours; outside CI) |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` from the reference model |

`make ci` takes about 20 minutes on this machine. It runs, at both levels,
`signoff run --only lock,design,bench,mutants,coverage`, the tile's flow
through global placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on the placed tile and on the synthesized top, the
floorplan and scan check, and the reference model's own tests.

Keep `build/` on a fast disk outside the checkout (a link to a folder under
`/var/cache` serves). Each sign-off run empties its output folder, so give a
partial run (`--only`) an `--out` of its own.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, stream and matching rules, registers, power handshake, resets |
| `doc/specification.rst` | Micro-architecture, cycle budget, credits, crossings, scan, sizes |
| `doc/floorplan.rst` | Outlines, pins, power grids, bumps, clock distribution and scan of both levels, with their sizes derived |
| `doc/integration.rst` | What chip integration needs: outline and notch, pins, supplies and bumps, power sequence, clocks and budgets, scan, resets, hand-off views |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `tb/README.rst`, `tb/dre_tile_tb.rst` | Testbench runs |
| `runs/README.rst` | Table of flow runs and a record of each that decided something |
