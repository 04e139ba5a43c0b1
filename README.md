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
top-10-eco2 (the second timing ECO round's fifth run, routed from its
checkpoint); `make top-route-picture` draws it from the current `final.gds`.

## Status

**The tile is signed off; the top is not.** Only a `signoff` run that ends in
`SIGNOFF PASS` at every level is a sign-off of the design. The tile's whole
run 05 (`runs/signoff-tile-04.rst`, tile of run tile-10-resize, scripts of
commit 58562a7) ends in `SIGNOFF PASS dre_tile: 26 passed`, and a run of
the same tile with `--release` (the release bars, nothing open; scripts of
commit b8b1cb5, `runs/signoff-tile-05.rst`, not a clean-clone build) ends in
`SIGNOFF PASS dre_tile: 28 passed`. The top's last
whole run 05 (`runs/signoff-top-05.rst`, run top-10-eco2 after its second
timing ECO round, scripts of commit c19e422) ends in `SIGNOFF FAIL
kuching_dre (not signed off): 24 passed; failed: gatesim, routing, clocks;
open: slack, electrical`; the design as a whole is therefore not signed off.
Of those, `routing` and `clocks` pass every item of their own and fail only
on pending rows that had nothing left under them (removed since), and
`gatesim` failed on a bench fault that is fixed since (commit 64c490b; a
partial run with the fix passes gatesim 24 of 24). What stays open at the
top: setup -24.4 ps on 2 endpoints, hold -12.1 ps on 2 endpoints and one pin
at 0.3262 ns against a slew limit of 0.32 ns (`signoff/pending`).

The top was rebuilt from its floorplan (run top-09-build, from commit 95fa0d4
on the tile views of run tile-10-resize) with a clock distribution designed
for the L (a root at the inner corner, a trunk along each arm with a tap per
tile, local trees per bay, every group and tile pin aligned on one insertion
delay; `doc/floorplan.rst`, "Clock tree"), a power grid whose every row is
crossed by straps of both nets, scan chains that start and end within 75 um
of their ports, and shift constraints written from what the tester does. It
is routed and streamed with the tile merged.

Its first timing ECO round (`make top-eco`, commit 46a03ef) took hold from
-55.8 to -3.5 ps but setup from -122.0 to -131.9 ps; sign-off run 04 judged
it (above; `runs/top-09-build.rst`). The cause, found in this round's log:
the round timed every net it changed or added on wire-load models
(EST-0027), with no wire at all.

Since then (`runs/top-10-eco2.rst`, `runs/signoff-top-05.rst`):

* The tile's timing views now read the tile's final SPEF. They had been
  written on an extraction made in the view session, which left the tile's
  wires out: the tile's registers' mean clock arrival reads 288.0 ps at SS
  and 166.6 ps at FF, not 202.9 and 118.3 ps, and hold into the tiles read
  +15.8 ps at the top alone where flat timing reads -27.7 ps. The top's tree
  of run top-09-build was aligned on the old figure and was not rebuilt.
  Sign-off run 04 judged the top on the old views.
* Flat timing takes the top's port reference pins from its own sign-off run
  (in the flat netlist the mean counted the tiles' registers).
* A second timing ECO round (`make top-eco2`) estimates the changed nets from
  placement under the extraction and repairs setup by sizing and Vt swaps
  only. Its first run, on the new views, read setup -23.0 ps (TNS -23.6 ps)
  and hold -11.9 ps (one endpoint) routed and extracted, against -131.9 and
  -32.2 ps before it, with three router markers at the notch's edge. Its
  database was then lost (the script was edited while the session ran, and
  make deleted the failed target), so no sign-off run judged it. A second
  run with a 15 ps hold margin would have rerouted 6,041 nets and was
  stopped. A third run, with keep-off strips on M3 to M7 along the notch,
  repeated the first run's figures up to routing, then stood at 72 router
  markers from the router's 5th pass and was killed by the kernel for memory
  (48.9 GB) in its 7th. A fourth run, with strips on M4 and M6 only,
  reached one router marker after 3 h 10 min of routing and was stopped,
  since its remaining passes would have outlasted the session. Its fifth
  run (`make top-eco2-route`) routed that run's checkpoint before detailed
  routing (`6_eco2_placed.odb`) to the router's 60th pass in 3 h 59 min:
  one marker, against the keep-off strip that the stage takes away before it
  writes the database; setup -21.9 ps and hold -12.0 ps on the flow's
  extraction.
* Sign-off run 05 judged it: setup -24.4 ps (2 endpoints, the skid gate's
  enable), hold -12.1 ps at FF (2 endpoints, `scan_in[38]` into tile 6's
  scan input), one pin over the slew limit at SS; port skew 30.1, 36.3 and
  39.9 ps at SS, TT and FF against 44.4 ps; clock pin slew 48.1 ps; no
  routing violation; static drop 1.46%, 1.20% and 1.47% on VDD, VDD_SW and
  VSS; DRC and LVS pass.
* Its gate-level simulation of the final netlist failed at seed 2 (a random
  start): the tile's `rst_n`, driven from top registers that the top's reset
  reaches at the third clock edge, got a short low and a release, which armed
  the tile's assertions on random state. The top's bench now judges the
  design's assertions from its first reset release on (commit 64c490b); no
  RTL changed.
* `scan_out` keeps a check in the functional modes with a nominal 5% of the
  core period outside (was 25%): the tester samples it only in shift, at
  200 MHz, where it keeps a quarter of the shift period.

RTL was frozen at commit b1032a9. Three changes followed, each with the
report that called for it: e7a8846 (the tile's assertions wait for the first
reset; the top's gate-level simulation failed at time 0), 7fc80e1 (each
tile's clamps take `iso_n` through a register beside the tile; output setup
missed by 486.9 ps) and 1de367e (each tile's reset from a register of its
own; the tile's `rst_n` budget missed by 252.4 ps). No RTL changed in this
round. Any further RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The tile's figures come from run tile-10-resize and its sign-off run 05; the
top's from run top-10-eco2 (the fifth run of the second timing ECO round) and
its sign-off run 05 (scripts of commit c19e422), or from the earlier runs
that the row names (run top-09-build and sign-off run 04, scripts of commit
0ac868a; run top-07-grid and sign-off run 03); sign-off figures are recorded in `runs/signoff.csv`. Each run has a record in `runs/`.

| Target (specification) | Measured | Where it comes from |
|---|---|---|
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | Tile: setup +12.2 ps in func at SS, routed and extracted. Top: -125.4 ps in func at SS on 537 endpoints (run 03); -122.0 ps on 420 endpoints on run top-09-build before its timing ECO; -131.9 ps after it (flow's extraction and sign-off run 04); -23.0 ps (TNS -23.6 ps) after the first run of the second ECO round (flow's extraction, new tile views; database lost, no sign-off); **-24.4 ps on 2 endpoints (TNS -26.4 ps), the skid gate's enable, after its fifth run (sign-off run 05; flow's extraction -21.9 ps)** | tile sign-off run 05 (run tile-10-resize); top sign-off runs 03, 04 and 05; `signoff --only slack,clocks,electrical` on run top-09-build (`runs/top-09-build.rst`) |
| Hold at FF, 8 ps uncertainty | Tile: +1.08 ps. Top: -189.9 ps in func on 1,105 endpoints and -611.9 ps at SS in shift (run 03); -55.8 ps on 780 endpoints, and -43.0 ps at SS in shift, on run top-09-build before its timing ECO; -3.5 ps after it (flow's extraction and sign-off run 04, old tile views); -32.2 ps on the same data with the corrected tile views; -11.9 ps on one endpoint after the first run of the second ECO round (flow's extraction, no sign-off); **-12.1 ps on 2 endpoints in func and shift (`scan_in[38]` to tile 6's scan input), tiles_off passes, after its fifth run (sign-off run 05)** | tile sign-off run 05; top sign-off runs 03, 04 and 05; `signoff --only slack,clocks,electrical` on run top-09-build |
| Clock: port registers within 5% of the period of the mean arrival, clock pin slew 60 ps at TT | Top: port skew 35.7, 40.2 and 43.3 ps at SS, TT and FF, clock pin slew 48.2 ps, every item of `clocks` passes, on run top-09-build before its timing ECO; after it, FF reads 46.9 ps on one port register (run 03: 149.9 ps and 212.7 ps); **after round 2 (run top-10-eco2): 30.1, 36.3 and 39.9 ps at SS, TT and FF, clock pin slew 48.1 ps, every item passes** | `signoff --only slack,clocks,electrical` on run top-09-build; sign-off runs 04 and 05 |
| Modes func, tiles_off, shift | Both levels timed by sign-off in every mode on extracted parasitics | as above |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000 | testbench run `workload`, sign-off bench check at both levels |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | 28,238 synthesized at `NSTATES` 20 (run tile-09-rebuild), 30,171 routed (without fill and taps, run tile-10-resize) | tile synthesis and run tile-10-resize |
| Top about 17,000 cells of its own, ceiling 34,000 | 33,815 synthesized as sign-off counts them (33,825 in the flow's report, which counts the 8 tiles and 2 SRAMs; over the estimate, under the ceiling), 48,542 routed (fill and taps left out) in run top-07-grid, 53,757 in run top-10-eco2's final netlist | synthesis of run top-06-route, runs top-07-grid and top-10-eco2 (`final_cells.rpt`) |
| SLVT at most 28% of cells | tile 3.2%, top 4.8% of the final netlists (fill and taps left out; top of run top-10-eco2) | `flow/common/cell_report.py` on both `final.v` |
| Tile utilization 58% | 56.4% routed (5,173.2 um2 of cells and taps in 9,177 um2, run tile-10-resize), within the final band of 56 to 60% | floorplan check on the tile's `final.odb` (`scripts/check_floorplan.tcl`), also its pins, layers and 5 chains of 1,371 or 1,372 |
| Channels between tiles at most 12 um | 2.16 um (tiles 0 to 3), 10.8 um (tiles 4 to 7) | `scripts/check_channels.tcl` on the top's `final.odb` (run top-10-eco2) |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | Tile: 0.082% on VDD_SW, 0.103% on VSS at 8.71 mW (TT, workload). Top: 1.46% on VDD, 1.20% on VDD_SW and 1.47% on VSS (10.2, 8.37 and 10.3 mV; every `ir` item passes) on run top-10-eco2, as on run top-09-build after its timing ECO, with each SRAM counted at 7.25 mW (see Open); run 03 read 136.6% on VDD at rows that no M5 strap reached | tile sign-off run 05; top sign-off runs 04 and 05 (`runs/signoff-top-05.rst`) |
| Every tile output clamped | The clamp check follows all 938 tile output bits and each tile's enable to its own register of `iso_n`; passes on the top's final netlist of run top-10-eco2. An earlier version of the check read only 34 bits of OpenROAD's netlists | `scripts/check_clamps.py`, its test with five planted faults |
| Scan chains balanced, levels within 5% | tile 5 chains of 1,371 or 1,372; every one of the 47 chains shifts a random stream intact on the final netlists | `make scan-sim` (runs tile-10-resize and top-10-eco2), tile floorplan check |
| Four-state simulation: no control output unknown after reset | pass on the synthesized top and on both final netlists | `make xcheck` (runs tile-10-resize and top-09-build after its timing ECO); `make xcheck-netlist` on run top-10-eco2 |
| Tiles powered down mid-stream: nothing unknown past the clamps, next row correct | pass on the synthesized top and on both final netlists | `make power-sim` (runs tile-10-resize and top-09-build after its timing ECO); `make power-sim-netlist` on run top-10-eco2 |
| UPF for both domains, read by a tool | read by OpenROAD; the check traces each clamp's enable back to `iso_n`; passes on the top's `final.odb` of run top-10-eco2 | `make upf-check`, its test with seven broken copies |
| Flat timing of the whole design | fails on sign-off run 05's data (run top-10-eco2): setup -24.4 ps at SS in func and tiles_off (TNS -26.4 ps, the skid gate's enable, as at the top alone), hold -4.1 ps at FF in func and shift (TNS -30.5 ps) from `u_spine_h.tile_ts_state[8]` into `u_tile_1/ts_state_q[3]`, which the top alone passes on the tile's views; the -12.1 ps that the top alone reads into tile 6's scan input does not show flat. Hold inside each of the eight tiles +1.1 ps, as the tile alone. On run 04's data: setup -131.9 ps, hold -27.7 ps | `make flat-sta` on tile sign-off run 05's and top sign-off run 05's data |
| Coverage 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | sign-off coverage at both levels (tile run 05, top run 03) |
| Mutants 26 of 30, 14 of 20 in control logic | tile 29 and 20, top 26 and 17; every survivor argued equivalent in the bench documents | `signoff --only mutants` at both levels after commit 9850535 (the top's figures equal run 03's) |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at `NSTATES` 20, both testbenches (every mutant survivor
killed or argued equivalent), constraints for every mode (shift written from
the tester's behaviour), the tile's flow to GDS with its ECO stages and its
sign-off (`SIGNOFF PASS`, run 05), the top's flow to a merged GDS with the
clock distribution along the L and the grid ECO, a complete sign-off run of
the top (run 03), the hand-off views (`make handoff`) and integration notes
(`doc/integration.rst`), and the project's own checks (flat timing, scan
shift, four-state reset and power-down simulations, UPF read-back, clamps,
SLVT share, utilization, channels, and now the grid's row reach and the top's
static drop), each seen to fail on a bad input.

Open, largest first:

- The top is not signed off. Its last whole run, 05, judged ECO round 2's
  fifth run: what stays open is below. Each ECO round on the routed top
  reroutes it in detail (about 3.5 to 4 hours, most of it in single-thread
  passes beside the notch), and a sign-off run takes about 1.5 hours; a
  sign-off run and an ECO session do not fit in memory together. A third
  round (`make top-eco3`: round 2's generic repairs on its routed result,
  hold buffers taken off setup-failing paths where hold keeps its margin) is
  written and has not run.
- Setup: -24.4 ps on 2 endpoints, both the skid gate's enable
  `u_axis_in.u_skid_gate.u_icg_bay_0/ENA` from `s_axis_tkeep[3]`. The port's
  400 ps budget counts from reference registers about 161 ps after the gate's
  clock pin, and the gate wants 76 ps of setup; two hold buffers of round 1
  stand ahead of the port's input buffer, and every cell on the path is SLVT
  already. A probe on round 1's database took one such buffer out on
  `s_axis_tkeep[6]`: 7 ps gained, hold there kept 12.7 ps.
- Hold: -12.1 ps at FF on 2 endpoints in func and shift, `scan_in[38]` through
  a hold buffer and a wire buffer to tile 6's scan input. Hold repair on
  the routed top keeps a 5 ps margin; the last endpoints want a delay cell
  after routing.
- Slew: one pin at 0.3262 ns at SS (`place11964/A`, limit 0.32 ns); TT and FF
  pass.
- Gate-level simulation: run 05 failed it at seed 2 on a bench fault (the
  tiles' assertions armed by a random start); the bench is fixed and a
  partial run passes 24 of 24, but no whole run has judged the fix.
- Clock alignment: the tree of run top-09-build was aligned on a tile latency
  of 202.9 ps at SS; the tile's registers see 288.0 ps, so they are clocked
  about 85 ps after the top's at SS. A rebuild of the tree from the committed
  scripts aligns on the new figure; it was not run. Alignment is at SS only
  (review C2); port skew now passes at every corner (39.9 ps at FF).
- Flat timing: see the table.
- The top's static drop passes sign-off (run 05: 1.46%, 1.20% and 1.47% on
  VDD, VDD_SW and VSS against 1.6%). Sign-off counts each SRAM at its
  Liberty power (3.25 mW) plus the locked `macro_mw` of 4.0 mW, 7.25 mW in
  all, where the requirements say to count 4 mW per SRAM: the locked limit may
  misstate the requirement. It is kept as locked; since the drop passes with
  the larger figure, no pending row stands for it.
- The top's DRC passes on the windows that sign-off draws (run 04: 621 of
  3,102); the others were not checked.
- The tile's hold margin is 1.08 ps at FF (flat timing reads +1.1 ps inside
  each of the eight copies): any change to the tile may break it.
- No release 1.0 and no `make signoff` from a clean checkout: the top's flow
  (route about 3 hours, two ECO rounds of about 3.5 to 4 hours each) and
  sign-off take longer than one working session; a clean build would have to
  run across sessions, resuming from its stamped stages. Round 2's named
  edits are left out on a rebuilt database, so a clean rebuild gives other
  figures.
- Buffering with the output stalled is 194 beats, set by the 64-entry decision
  queue, so the 512-word staging ring is never filled.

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
| `make tile-synth`, `tile-floorplan`, `tile-pdn`, `tile-gplace`, `tile-place`, `tile-cts`, `tile-route`, `tile-eco`, `tile-resize`, `tile-final` | Tile flow by stage, each restarting from the last checkpoint whose inputs are unchanged; `tile-eco` swaps Vts on the routed tile's SPEF, `tile-resize` upsizes SLVT drivers of slow transitions and routes their nets and the scan-enable nets again, and `tile-final` swaps Vts once more on the resized tile's SPEF (`7_eco2`), then fills, extracts, writes the netlist, DEF, SPEF and GDS |
| `make tile-views` | LEF and Liberty (SS, TT, FF, each in a session of its own) of the routed tile for the top |
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-cts`, `top-groute`, `top-route`, `top-grid`, `top-eco`, `top-eco2`, `top-final` | Top flow by stage; `top-grid` brings a routed database's grid to the grid stage's (it cuts M6 and M7 straps back from the tiles, and draws the wide M8 below the spine), `top-eco` and `top-eco2` are the two timing ECO rounds on the routed database, `top-eco2-route` routes and times round 2 again from the checkpoint that it writes before detailed routing, `top-eco3` is a third round (written, not run), and `top-final` reads the second round's database, or an earlier one with `TOP_FINAL_FROM=6_eco`, `6_grid` or `6_eco3` |
| `make tile-signoff`, `top-signoff` | The whole `signoff` run of one level |
| `make own-checks`, `own-checks-test` | The project's own checks on the final databases and netlists, and each on its bad input |
| `make scan-sim`, `xcheck`, `power-sim`, `upf-check`, `flat-sta` | One own check; each has a `-test` target |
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
