# Kuching-DRE

Kuching-DRE is the find-and-replace engine of one query pipeline: rows arrive on
a 64-bit AXI4-Stream, every match of one compiled DFA pattern is replaced by a
string of up to 32 bytes, and the rows leave on a second stream. Eight identical
hardened tiles (`dre_tile`, on the switched supply VDD_SW) run the DFA
speculatively on 32-byte chunks, one chunk each, and an always-on top
(`kuching_dre`, on VDD) composes their state maps, stitches matches across
chunk boundaries and writes the rows out through two `fakeram_256x64` staging
SRAMs. The target is ASAP7 at 1.125 GHz (888 ps).

![Routed tile](doc/images/dre_tile_route.png)

The routed tile above (123.984 x 77.490 um, all 253 signal pins on its top
edge) is placed eight times in the top, an L around the chip's DRAM controller
(the notch, upper right, is blocked on every layer), with tiles 0 to 3 along
the bottom arm, tiles 4 to 7 up the left arm, and the top's logic and SRAMs at
the elbow.

## Status

**The tile is signed off; the top is not.** Only a `signoff` run that ends in
`SIGNOFF PASS` at every level is a sign-off of the design. The tile's whole
run 05 (`runs/signoff-tile-04.rst`, tile of run tile-10-resize, scripts of
commit 58562a7) ends in `SIGNOFF PASS dre_tile: 26 passed`, on the GDS that the
top's GDS now merges. The top's last whole run (`runs/signoff-top-03.rst`)
ends in `SIGNOFF FAIL`; the design as a whole is therefore not signed off.

The tile (run tile-10-resize) grew three SLVT drivers of slow transitions on
the routed tile, routed their nets and all scan-enable nets again, and ran its
Vt ECO a second time with the clock tree kept in LVT: setup +12.2 ps and hold
+1.08 ps at sign-off, worst slew 0.2976 ns against 0.32 ns. Its hold margin
is small, and flat timing of a block inside its top has read hold 4 to 6 ps
worse than the block alone on this kit.

The top (run top-07-grid) is run top-06-route's routed top with its power
grid cut back from the tiles: up to then the top's M6 and M7 straps crossed
every tile over the tile's own VDD_SW and VSS straps, which shorted the
supplies and caused the top's M6, V6 and M7 deck errors. Its complete
sign-off run 03 (on the tile of run tile-09-rebuild) passes LVS, routing,
gate-level simulation, equivalence, crossings, coverage, mutants, power, grid,
placement and macros, and the deck's items on the 621 windows drawn; it fails
on timing (setup -125.4 ps and hold -189.9 ps in func, hold -611.9 ps in shift
at SS), clocks (port skew 149.9 ps against 44.4 ps, clock pin slew 212.7 ps
against 60 ps), slew (53 pins) and static IR (channel-edge rows that no M5
strap reaches, and 2.3% in the elbow's lower left against 1.6%). The timing
misses come from the tree stage, which clocks the vertical spine's registers
up to about 200 ps after the rest (`runs/top-07-grid.rst`); hold repair on the
routed top did not converge in 50 minutes and was stopped. The top's GDS was
then streamed again with the tile of run tile-10-resize merged; a partial run
of `drc` and `lvs` on it (`--only`, no sign-off) passed LVS; its DRC was not
finished when it was stopped.

RTL was frozen at commit b1032a9. Three changes followed, each with the
report that called for it: e7a8846 (the tile's assertions wait for the first
reset; the top's gate-level simulation failed at time 0), 7fc80e1 (each
tile's clamps take `iso_n` through a register beside the tile; output setup
missed by 486.9 ps) and 1de367e (each tile's reset from a register of its
own; the tile's `rst_n` budget missed by 252.4 ps). No RTL changed in this
round. Any further RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The tile's figures come from run tile-10-resize and its sign-off run 05; the
top's from run top-07-grid (scripts of commit 79cc9b9) and its sign-off run
03, all recorded in `runs/signoff.csv`. Each run has a record in `runs/`.

| Target (specification) | Measured | Where it comes from |
|---|---|---|
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | Tile: setup +12.2 ps in func at SS, routed and extracted. Top: -125.4 ps in func at SS on 537 endpoints (+0.3 ps in the flow after the tree, before routing) | tile sign-off run 05 (run tile-10-resize); top sign-off run 03 (run top-07-grid) |
| Hold at FF, 8 ps uncertainty | Tile: +1.08 ps. Top: -189.9 ps in func on 1,105 endpoints, and -611.9 ps at SS in shift (register port inputs) | tile sign-off run 05; top sign-off run 03 |
| Modes func, tiles_off, shift | Both levels timed by sign-off in every mode on extracted parasitics | as above |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000 | testbench run `workload`, sign-off bench check at both levels |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | 28,238 synthesized at `NSTATES` 20, 30,171 routed (without fill and taps) | tile synthesis and run tile-10-resize |
| Top about 17,000 cells of its own, ceiling 34,000 | 33,825 synthesized (over the estimate, under the ceiling), 48,542 routed (fill and taps left out) | top synthesis, run top-07-grid |
| SLVT at most 28% of cells | tile 3.2%, top 2.5% of the final netlists (fill and taps left out) | `flow/common/cell_report.py` on both `final.v` |
| Tile utilization 58% | 56.4% routed (5,173.2 um2 of cells and taps in 9,177 um2, run tile-10-resize), within the final band of 56 to 60% | floorplan check on the tile's `final.odb` (`scripts/check_floorplan.tcl`), also its pins, layers and 5 chains of 1,371 or 1,372 |
| Channels between tiles at most 12 um | 2.16 um (tiles 0 to 3), 10.8 um (tiles 4 to 7) | `scripts/check_channels.tcl` on the top's `final.odb` (run top-07-grid) |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | Tile: 0.082% on VDD_SW, 0.103% on VSS at 8.71 mW (TT, workload). Top: fails; 136.6% on VDD at rows on the edges of the branch channels that no M5 strap reaches, and apart from those 1% of VDD nodes over 2.3% and the SRAM `u_sram_0` at 3.2% | tile sign-off run 05; top sign-off run 03 (`runs/signoff-top-03.rst`) |
| Every tile output clamped | The clamp check follows all 938 tile output bits and each tile's enable to its own register of `iso_n`; passes on the top's final netlist. An earlier version of the check read only 34 bits of OpenROAD's netlists | `scripts/check_clamps.py`, its test with five planted faults |
| Scan chains balanced, levels within 5% | tile 5 chains of 1,371 or 1,372; every one of the 47 chains shifts a random stream intact on the final netlists | `make scan-sim` (runs tile-10-resize and top-07-grid), tile floorplan check |
| Four-state simulation: no control output unknown after reset | pass on the synthesized top and on both final netlists | `make xcheck` (runs tile-10-resize and top-07-grid) |
| Tiles powered down mid-stream: nothing unknown past the clamps, next row correct | pass on the synthesized top and on both final netlists | `make power-sim` (runs tile-10-resize and top-07-grid) |
| UPF for both domains, read by a tool | read by OpenROAD; the check traces each clamp's enable back to `iso_n`; passes on the top's `final.odb` | `make upf-check`, its test with seven broken copies |
| Flat timing of the whole design | fails: setup -125.4 ps in func and tiles_off at SS, hold -189.9 ps in func and tiles_off and -371.9 ps in shift at FF; hold inside each of the eight tiles +1.1 ps, as the tile alone | `make flat-sta` on both levels' final data (runs tile-10-resize and top-07-grid, parasitics of tile sign-off run 05 and top run 03) |
| Coverage 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | sign-off coverage at both levels (tile run 05, top run 03) |
| Mutants 26 of 30, 14 of 20 in control logic | tile 28 and 19, top 26 and 17 | sign-off mutants at both levels (tile run 05, top run 03) |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at `NSTATES` 20, both testbenches, constraints for every
mode, the tile's flow to GDS with its ECO stages (clock tree, repair at SS and
FF together, routing, Vt swaps on the routed tile's SPEF, driver resizing and
rerouting, fill, stream-out, views for the top), the tile's sign-off
(`SIGNOFF PASS`, run 05), the top's flow to a merged GDS with its clock trees
and the grid ECO, a complete sign-off run of the top (run 03), and the
project's own checks (flat timing, scan shift, four-state reset and
power-down simulations, UPF read-back, clamps, SLVT share, utilization and
channels), each seen to fail on a bad input. In this round `make own-checks-test`
passed 8 of 9; the power-down simulation's test failed because its planted
fault no longer reached the bench, and once mended (commit 929d79b) `make
power-sim-test` caught both of its broken inputs.

Open, largest first:

- The top's clock tree. It clocks the vertical spine's registers (`u_spine_v`)
  up to about 200 ps after the rest of the ungated tree, and the composition
  map gate's subtree earliest; that gives hold -189.9 ps at FF in func on
  1,105 endpoints, port skew 149.9 ps against 44.4 ps and clock pin slew
  212.7 ps against 60 ps on the tile reset registers (signoff-top-03). The
  tree stage has to be rebuilt; hold repair on the routed top (`make
  top-eco`) was still at its first iteration after 50 minutes and was stopped.
- The top's setup (-125.4 ps at SS in func, composition logic into
  `u_compose.pair_map` with about 100 ps on each of two long nets), 53 pins
  over the slew limit, and shift hold at SS (-611.9 ps, register port inputs
  captured by `clk` registers behind the tree's delay buffers; the SDC's
  crossing exceptions apply in func and tiles_off only, and OpenSTA times an
  SDFH's D input while SE is held at 1). No repair ran after routing.
- The top's static IR: rows at the edges of the branch channels, next to a
  tile's halo, whose rails no M5 strap reaches (136.6% on VDD in the solver),
  and 2.3% on 1% of VDD nodes in the elbow's lower left around the SRAMs,
  against 1.6%. Both need the grid stage and a new route.
- The top's DRC on the GDS with the tile of run tile-10-resize merged: a
  partial run (`--only drc,lvs`) passed LVS; a run of `drc` alone was stopped
  after about 270 of its 621 windows, to leave the machine to the landing
  checks, and reported nothing. Run 03
  judged 621 of 3,102 windows; the others were not checked.
- The tile's hold margin is 1.08 ps at FF (flat timing reads +1.1 ps inside
  each of the eight copies): any change to the tile or its views may break it.
- The top's flow timing report reads shift setup -2,308.6 ps where sign-off
  passes; not traced.
- Buffering with the output stalled is 194 beats, set by the 64-entry decision
  queue, so the 512-word staging ring is never filled.
- Tile mutant survivors (reset paths of the table and mark-store gates) and top
  survivors (an SRAM address bit inverted alike on every access, the carry's
  core reset term, the mark store's read pointer hold bit, mark-store resets,
  the BIST fail bits) are within the bars but have no test that kills them.

Deviations from the requirements are listed in `doc/specification.rst`,
section "Deviations": the longest match is 256 byte positions, beats keep their
lanes so a partial last beat costs a whole cycle, and the top's own cells
(32,946) are near twice its estimate of 17,000.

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
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-cts`, `top-groute`, `top-route`, `top-grid`, `top-eco`, `top-final` | Top flow by stage; `top-grid` cuts the top's M6 and M7 straps back from the tiles on a database routed before the grid stage kept them off, and `top-final` reads its database, or the timing ECO's with `TOP_FINAL_FROM=6_eco` |
| `make tile-signoff`, `top-signoff` | The whole `signoff` run of one level |
| `make own-checks`, `own-checks-test` | The project's own checks on the final databases and netlists, and each on its bad input |
| `make scan-sim`, `xcheck`, `power-sim`, `upf-check`, `flat-sta` | One own check; each has a `-test` target |
| `make handoff` | GDS, netlist, SPEF, SDC, LEF, Liberty and UPF of both levels in `build/handoff` |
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
| `doc/floorplan.rst` | Outlines, pins, power grids and bumps of both levels, with their sizes derived |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `tb/README.rst`, `tb/dre_tile_tb.rst` | Testbench runs |
| `runs/README.rst` | Table of flow runs and a record of each that decided something |
