# Kuching-DRE

Kuching-DRE is the find-and-replace engine of one query pipeline: rows arrive on
a 64-bit AXI4-Stream, every match of one compiled DFA pattern is replaced by a
string of up to 32 bytes, and the rows leave on a second stream. Eight identical
hardened tiles (`dre_tile`, on the switched supply VDD_SW) run the DFA
speculatively on 32-byte chunks, one chunk each, and an always-on top
(`kuching_dre`, on VDD) composes their state maps, stitches matches across
chunk boundaries and writes the rows out through two `fakeram_256x64` staging
SRAMs. The target is ASAP7 at 1.125 GHz (888 ps).

![Top level after placement](doc/images/kuching_dre_place.png)

The top is an L around the chip's DRAM controller (the notch, upper right, is
blocked on every layer), with tiles 0 to 3 along the bottom arm, tiles 4 to 7
up the left arm, and the top's logic and SRAMs at the elbow.

## Status

**Nothing is signed off.** Only a `signoff` run that ends in `SIGNOFF PASS` at
every level is a sign-off, and no such run has been made. The design is at its
first complete pass: RTL, testbenches, constraints and the flow through
placement at both levels. Clock trees, routing, GDS and the full sign-off runs
are open; so are the RTL freeze and coverage.

| Target (specification) | Measured | Where it comes from |
|---|---|---|
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | After placement, ideal clocks: tile -2.8 ps, top +5.5 ps (func), +11.0 ps (tiles_off); target after placement -45 ps | run landing-placement, commit d76c5a6 |
| Hold at FF, 8 ps uncertainty | not measured (no clock tree yet) | |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000 | testbench run `workload` |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | 28,406 synthesized at `NSTATES` 20 (14,475 at 16 and 11,849 at 12 in the trial), 30,111 placed | run landing-placement, commit d76c5a6 |
| Top about 17,000 cells of its own, ceiling 34,000 | 32,946 synthesized (over the estimate, under the ceiling) | run landing-placement, commit d76c5a6 |
| SLVT at most 28% of cells | tile 10.4%, top 6.8% synthesized | synthesis cell reports, run landing-placement |
| Tile utilization 58%, channels at most 12 um | 54.7% placed (58% expected after tree and repair, `doc/floorplan.rst`); channels 10.8 um branches, 2.16 um gaps | run landing-placement |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | not measured | |
| Every tile output clamped | pass on the synthesized top netlist (930 clamped bits) | `scripts/check_clamps.py` |
| Scan chains balanced, levels within 5% | tile 5 chains of 1,371 or 1,372, top 7 of 1,370 | run landing-placement |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at `NSTATES` 20, both testbenches (every run passes under
`signoff run --only bench` at both levels), constraints for every mode, and the
flow through placement at both levels with the floorplan, grids, bumps and
scan chains.

Open:

- Clock trees, routing, GDS, the tile's final views and every sign-off check
  after placement, at both levels.
- Mutants of the top: 25 of 30 caught (the bar is 26) in the CI run on a clean
  clone of commit 9ac517a; the survivors are listed in `signoff/pending` with
  their causes. The tile passes (28 of 30, 19 of 20 in control logic).
- Buffering with the output stalled is 194 beats, set by the 64-entry decision
  queue, so the 512-word staging ring is never filled.
- Tile mutant survivors 19, 30, 91 and 96 (reset paths of the table and
  mark-store gates) are within the bar but have no test that kills them yet.
- Static IR: the tile's own estimate before the clock tree is 2.25% at one
  table clock gate (limit 0.8%); the top's is not run.
- The UPF (`upf/kuching_dre.upf`) has not been read by a tool: OpenROAD's
  reader rejects `upf_version` and `-include_scope`.
- RTL freeze, coverage, the flat timing, scan shift, four-state and power-down
  simulations, and the SLVT and channel checks on final netlists.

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
| `make tile-synth`, `tile-floorplan`, `tile-pdn`, `tile-gplace`, `tile-place` | Tile flow by stage, each restarting from the last checkpoint |
| `make tile-views` | LEF and Liberty (SS, TT, FF) of the placed tile for the top |
| `make top-synth`, `top-floorplan`, `top-pdn`, `top-place` | Top flow by stage |
| `python3 model/gen_cases.py` | Regenerates `tests/cases` from the reference model |

`make ci` takes about 18 minutes on this machine. It runs, at both levels, `signoff run --only lock,design,bench,mutants`,
the tile's flow through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
`signoff run --early` on the placed tile and on the synthesized top, the
floorplan and scan check, and the reference model's own tests.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, stream and matching rules, registers, power handshake, resets |
| `doc/specification.rst` | Micro-architecture, cycle budget, credits, crossings, scan, sizes |
| `doc/floorplan.rst` | Outlines, pins, power grids and bumps of both levels, with their sizes derived |
| `doc/design_review.rst` | Review findings, fixes and the runs that cover them |
| `tb/README.rst`, `tb/dre_tile_tb.rst` | Testbench runs |
| `runs/README.rst` | Table of flow runs and a record of each that decided something |
