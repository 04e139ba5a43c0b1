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
| Core clock 888 ps at SS with 5% OCV and 27 ps uncertainty | FILL | FILL |
| Hold at FF, 8 ps uncertainty | not measured (no clock tree yet) | |
| Eight bytes per cycle (`bytes_per_kcycle` 8000) | 8000 | testbench run `workload` |
| One idle cycle after each 288-byte row | 7784 of 7784 offered (`gap_bytes_per_kcycle`) | testbench run `rate_gap` |
| Carry update in one cycle, true start back within 11 cycles | 10 cycles (RTL structure, tile assertion on every window) | `doc/specification.rst`, "Cycle budget" |
| Tile about 26,000 cells, `NSTATES` 12 to 20 | FILL cells synthesized at `NSTATES` 20 | FILL |
| Top about 17,000 cells of its own, ceiling 34,000 | FILL cells synthesized | FILL |
| SLVT at most 28% of cells | FILL | synthesis cell report |
| Tile utilization 58%, channels at most 12 um | FILL | FILL |
| Static IR at most 3% per rail at 1.25 times the heaviest load (0.8% tile, 1.6% top) | not measured | |
| Every tile output clamped | pass on the synthesized top netlist | `scripts/check_clamps.py` |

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

`make ci` runs, at both levels, `signoff run --only lock,design,bench,mutants`,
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
