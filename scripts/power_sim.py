#!/usr/bin/env python3
# Four-state simulation in Icarus

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

BENCHES = {
    "top_xcheck": ("kuching_dre_xcheck_tb", ["tb/kuching_dre_xcheck_tb.sv"]),
    "tile_xcheck": ("dre_tile_xcheck_tb", ["tb/dre_tile_xcheck_tb.sv"]),
    "power": ("kuching_dre_power_tb", ["tb/dre_tile_switched.sv", "tb/kuching_dre_power_tb.sv"]),
}
SRAM_MODEL = "tb/models/fakeram_256x64.sv"
PACKAGE = "rtl/dre_pkg.sv"
FAILURE = re.compile(r"\bERROR\b|BENCH FAIL|Assertion", re.I)


def say(what):
    print(f"power_sim: {what}", flush=True)


def stop(what):
    say(f"FAIL {what}")
    sys.exit(1)


def run(command, log, timeout=None, echo=None):
    # Run a tool, keep its output in a log and print the lines that match echo
    say(f"run {' '.join(command[:3])} ... (log {os.path.relpath(log, ROOT)})")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill) if timeout else None
        if timer:
            timer.start()
        for line in process.stdout:
            handle.write(line)
            if echo and echo.search(line):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        if timer:
            timer.cancel()
            if status < 0:
                stop(f"{command[0]} killed after {timeout} s")
    return status


def design_files(design):
    with open(os.path.join(ROOT, design)) as handle:
        return json.load(handle)["files"]


def write_netlist(odb, out):
    # Write the database's netlist for the simulator
    netlist = os.path.join(out, os.path.basename(odb)[:-4] + ".v")
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if run(["openroad", "-no_init", "-exit", "-threads", "1", script], os.path.join(out, "write_netlist.log")) != 0:
        stop(f"openroad could not write a netlist from {odb}")
    return netlist


def rename_tile(sources, out):
    # Copy the tile under another name, for the supply model to wrap it
    copies = []
    found = 0
    for source in sources:
        text = open(os.path.join(ROOT, source)).read()
        text, count = re.subn(r"^(\s*module\s+)dre_tile\b(?!_)", r"\1dre_tile_core", text, flags=re.M)
        found += count
        copy = os.path.join(out, "core_" + os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if found != 1:
        stop(f"expected one dre_tile module in the tile sources, found {found}")
    return copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", choices=sorted(BENCHES), required=True)
    parser.add_argument("--top", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--tile", required=True, nargs="+", help="rtl, a tile netlist, or tile sources")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", default="tests/cases/literal")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("sim.vvp", "sim.log", "compile.log"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    start = time.time()
    tb_top, tb_files = BENCHES[args.bench]

    # Cell models for the netlists
    cells = os.path.join(out, "asap7_cells.v")
    if run([sys.executable, "scripts/sim_cell_models.py", "--out", cells], os.path.join(out, "cells.log")) != 0:
        stop("cell models not built, see cells.log")

    # Tile, from RTL or a netlist
    if args.tile == ["rtl"]:
        tile_sources = [name for name in design_files("designs/dre_tile.json") if name != PACKAGE]
        levels = ["tile RTL"]
    else:
        for name in args.tile:
            if not os.path.isfile(os.path.join(ROOT, name)):
                stop(f"no tile source {name}")
        tile_sources = args.tile
        levels = [f"tile {os.path.relpath(args.tile[0], ROOT)}" if len(args.tile) == 1
                  else f"tile sources in {os.path.relpath(os.path.dirname(args.tile[0]), ROOT)}"]
    if args.bench == "power":
        tile_sources = rename_tile(tile_sources, out)

    # Top netlist, since Icarus cannot read the top's RTL
    top_sources = []
    if args.bench != "tile_xcheck":
        if not args.top:
            stop("--top is needed for this bench")
        if not os.path.isfile(os.path.join(ROOT, args.top)):
            stop(f"no top netlist or database {args.top}")
        top = args.top
        if top.endswith(".odb"):
            top = write_netlist(os.path.join(ROOT, top), out)
        top_sources = [top, SRAM_MODEL]
        levels.insert(0, f"top {os.path.relpath(os.path.join(ROOT, args.top), ROOT)}")
    level = ", ".join(levels)
    say(f"bench {args.bench}: {level}")

    # Probes on the clamp side
    if args.bench == "power":
        probes = os.path.join(out, "clamp_probes.svh")
        if run([sys.executable, "scripts/power_sim_probes.py", top_sources[0], "--cells", cells, "--out", probes],
               os.path.join(out, "probes.log"), echo=re.compile(r"power_sim_probes: clamp_|FAIL")) != 0:
            stop("probes not written, see probes.log")

    # Compile
    image = os.path.join(out, "sim.vvp")
    command = ["iverilog", "-g2012", "-I", out, "-o", image, "-s", tb_top, cells, PACKAGE] + top_sources \
        + tile_sources + tb_files
    if run(command, os.path.join(out, "compile.log")) != 0 or not os.path.isfile(image):
        with open(os.path.join(out, "compile.log")) as handle:
            print(handle.read()[-3000:])
        stop("iverilog could not compile the bench")
    compiled = time.time()
    say(f"compiled in {compiled - start:.0f} s")

    # Simulate
    log = os.path.join(out, "sim.log")
    status = run(["vvp", "-n", image, f"+case={args.case}/"], log, timeout=args.timeout,
                 echo=re.compile(r"xcheck:|power:|BENCH|FIGURE|ERROR|error|\$finish", re.I))
    elapsed = time.time() - compiled
    lines = open(log).read().splitlines()
    failures = [line for line in lines if FAILURE.search(line)]
    passed = status == 0 and any(line.strip() == "BENCH PASS" for line in lines) and not failures
    say(f"simulated in {elapsed:.0f} s, {time.time() - start:.0f} s in all")
    if not passed:
        if status != 0:
            say(f"vvp exit status {status}")
        for line in failures[:10]:
            say(f"  {line.strip()}")
        stop(f"{args.bench} ({level})")
    say(f"PASS {args.bench} ({level})")


if __name__ == "__main__":
    main()
