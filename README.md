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

**Nothing is signed off.** Only a `signoff` run that ends in `SIGNOFF PASS` at
every level is a sign-off, and no such run has been made. The tile is routed
with no router violation and streamed to GDS, and has had a whole sign-off run.
The top now routes over the tiles on M6 and M7: its global routing left 72
congested gcells (run top-03-route, against 13,294 in run top-02-route). Its
detailed routing, GDS and whole sign-off run are recorded in run top-03-route
as far as they got.

RTL is frozen at commit b1032a9. The one RTL change since (3588569, a flag
that holds the tile's assertions until the first reset) was taken back in
0d38bcd, so the RTL is again that of b1032a9. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The tile's figures come from its database built with the scripts of commit
2914c72 and its sign-off run (`runs/signoff-tile-01.rst`); the top's from the
runs top-01-clock-tree, top-02-route and top-03-route. Each run has a record
in `runs/`.

| Target (specification) | Measured | Where it comes from |
|---|---|---|
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | Tile, routed and extracted: setup -27.4 ps in func at SS, 56 of 13,728 endpoints, TNS -0.52 ns. Top: not timed by sign-off; -304.1 ps (func) and -81.0 ps (tiles_off) on placement estimates after the tree | tile sign-off run (`build/signoff/dre_tile`), runs tile-07-route and top-03-route |
| Hold at FF, 8 ps uncertainty | Tile: met in func and shift (sign-off). Top: -106.2 ps (func) and -10.8 ps (shift) on placement estimates after the tree | tile sign-off run, run top-03-route |
| Modes func, tiles_off, shift | Tile func and shift timed by sign-off; the top's modes timed by the flow only | as above |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000 | testbench run `workload`, sign-off bench check at both levels |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | 28,406 synthesized at `NSTATES` 20, 30,179 routed (without fill and taps) | tile synthesis and run tile-07-route |
| Top about 17,000 cells of its own, ceiling 34,000 | 33,766 synthesized with the two arm stages kept apart (over the estimate, under the ceiling), 55,892 after the clock tree and repair (fill and taps left out) | top synthesis, run top-03-route |
| SLVT at most 28% of cells | tile 3.8% routed, top 3.0% after the tree (fill and taps left out) | `flow/common/cell_report.py` on `build/dre_tile/final.v` and the top's clock tree netlist (run top-03-route) |
| Tile utilization 58% | 56.6% routed (cells and taps) | `make own-checks`, floorplan check with the final band of 56 to 60% |
| Channels between tiles at most 12 um | 2.16 um (tiles 0 to 3), 10.8 um (tiles 4 to 7) | `scripts/check_channels.tcl` on the top's clock tree database (run top-03-route) |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | Tile 0.12% (0.87 mV) at 8.69 mW (TT, run `random`); top not measured | tile sign-off run; the top's needs routing |
| Every tile output clamped | pass on the top's clock tree database: every net from a tile into the top passes a clamp | `scripts/check_clamps.py`, run top-03-route |
| Scan chains balanced, levels within 5% | tile 5 chains of 1,371 or 1,372, top 7 of 1,370; every one of the 47 chains shifts a random stream intact | scan shift simulation on the routed tile and the top's clock tree netlist |
| Four-state simulation: no control output unknown after reset | pass at RTL and on the netlists (routed tile; top after its clock tree, with eight routed tiles) | `make xcheck` |
| Tiles powered down mid-stream: nothing unknown past the clamps, next row correct | pass on the same netlists: 6 rows (86 beats) match the model, no unknown on 3,026 nets past the clamps | `make power-sim` |
| UPF for both domains, read by a tool | read by OpenROAD; passes on the top's clock tree database (938 tile output loads are listed clamp cells) | `make upf-check`, run top-03-route |
| Flat timing of the whole design | not run on final data (no routed top); the script fails on all six of its bad inputs | `make flat-sta`, `flat-sta-test` |
| Coverage 90% of lines and branches | tile 100% and 100%, top 100% and 99.5% | `signoff run --only coverage` at both levels |
| Mutants 26 of 30, 14 of 20 in control logic | tile 28 and 19, top 26 and 17 | `signoff run --only mutants` at both levels |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at `NSTATES` 20, both testbenches, constraints for every
mode, the tile's flow to GDS (clock tree, repair at SS and FF together,
routing, fill, stream-out, views for the top), the top's flow through global routing, with its
clock trees, and the project's own checks (flat timing, scan shift, four-state
reset and power-down simulations, UPF read-back, clamps, SLVT share,
utilization and channels), each seen to fail on a bad input. The flat timing
has so far run only on views of the placed databases, since the top has no
routed parasitics.

Open, largest first:

- The top's timing. After its clock tree and repair, on placement estimates:
  setup -304.1 ps in func and -81.0 ps in tiles_off, hold -106.2 ps (func) and
  -10.8 ps (shift) (run top-03-route). The worst setup paths run from
  `iso_n` through the `clamp_enable` tree (938 clamps over both arms) and a
  far tile's clamp to a `scan_out` port. No timing repair runs after global
  routing (it did not finish a pass in 30 minutes), and no ECO on the routed
  top exists yet.
- The top's routing, GDS and whole sign-off run: see run top-03-route for how
  far they got. Until the top has a sign-off run, its drc, lvs, parasitics,
  timing, power and IR items stay in `signoff/pending`, and the flat timing
  of the whole chip has not run on final data.
- Gate-level simulation of the top fails from random starts: the tile's window
  spacing assertion in `dre_tile_chunk_buffer` fires at time 0, before any
  reset. A flag with an initial value fixes it, but the sign-off design check
  refuses it behind `ifndef SYNTHESIS`, and seen by synthesis it changes the
  tile's netlist, so it waits for the next tile build (3588569, taken back
  in 0d38bcd).
- Tile 0's clock pin stays 76 ps ahead of its target after the twelve delay
  buffers that the tree stage allows a tile.
- The tile misses setup by 27.4 ps on 56 endpoints at SS, with no repair after
  detailed routing yet.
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
| `make tile-synth`, `tile-floorplan`, `tile-pdn`, `tile-gplace`, `tile-place`, `tile-cts`, `tile-route`, `tile-final` | Tile flow by stage, each restarting from the last checkpoint whose inputs are unchanged; `tile-final` fills, extracts, writes the netlist, DEF, SPEF and GDS |
| `make tile-views` | LEF and Liberty (SS, TT, FF, each in a session of its own) of the routed tile for the top |
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-cts`, `top-route`, `top-final` | Top flow by stage |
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
