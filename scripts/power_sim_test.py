#!/usr/bin/env python3
# Four-state benches on broken copies of the design and the case

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(what):
    print(f"power_sim_test: {what}", flush=True)


def stop(what):
    say(f"FAIL {what}")
    sys.exit(1)


def mutate(source, target, pattern, replacement, what):
    text = open(os.path.join(ROOT, source)).read()
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        stop(f"cannot plant the fault: {what} not found in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    say(f"planted: {what} ({os.path.relpath(target, ROOT)})")


def expect_fail(name, out, bench_args, message):
    # Run a bench on a broken input; it must fail, and for the planted reason
    say(f"{name}: running")
    command = [sys.executable, "scripts/power_sim.py", "--out", out] + bench_args
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "test.log"), "w") as handle:
        handle.write(result.stdout)
    log = os.path.join(out, "sim.log")
    text = open(log).read() if os.path.isfile(log) else ""
    if result.returncode == 0:
        say(f"{name}: FAIL the bench passed a broken input")
        return False
    hits = [line for line in text.splitlines() if re.search(message, line)]
    if not hits:
        say(f"{name}: FAIL the bench failed without '{message}' (see {os.path.relpath(out, ROOT)})")
        return False
    say(f"{name}: caught: {hits[0].strip()}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("test", choices=["xcheck", "power"])
    parser.add_argument("--top", default="build/kuching_dre/1_synth.v")
    parser.add_argument("--out", default="build/power_sim/test")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    results = []

    if args.test == "xcheck":
        # Top: the flip-flop of pwr_tiles_ready loses its reset and holds its power-on value
        folder = os.path.join(out, "top_no_reset")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "top.v")
        mutate(args.top, netlist,
               r"(\\pwr_tiles_ready\$\S*\s*\(.*?\.D\()[^)]*(\).*?\.QN\(([^)]*)\))",
               lambda match: match.group(1) + match.group(3) + match.group(2),
               "pwr_tiles_ready flip-flop fed from its own output")
        results.append(expect_fail("top_no_reset", folder,
                                   ["--bench", "top_xcheck", "--top", netlist, "--tile", "rtl"],
                                   r"ERROR clk domain output unknown"))

        # Tile: map_valid keeps no reset value
        folder = os.path.join(out, "tile_no_reset")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(ROOT, "designs/dre_tile.json")) as handle:
            sources = [name for name in json.load(handle)["files"] if name != "rtl/dre_pkg.sv"]
        copies = []
        for source in sources:
            copy = os.path.join(folder, os.path.basename(source))
            if source.endswith("dre_tile_trackers.sv"):
                mutate(source, copy, r"^\s*map_valid <= 1'b0;\n", "", "map_valid reset removed")
            else:
                shutil.copy(os.path.join(ROOT, source), copy)
            copies.append(copy)
        results.append(expect_fail("tile_no_reset", folder,
                                   ["--bench", "tile_xcheck", "--tile"] + copies,
                                   r"ERROR control output unknown"))

    else:
        # A tile output passes its clamp: the clamp's enable pin takes the tile output itself, so the AND gate passes
        # the output whatever the enable, an unknown included. The clamp keeps its pins, so that the probes (which read
        # every clamp's enable on B) are still written: a buffer in its place stopped the probe step, and an OR gate
        # broke the functional run before power-down (this round's own-checks-test).
        folder = os.path.join(out, "missing_clamp")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "top.v")
        mutate(args.top, netlist,
               r"(AND2x2_ASAP7_75t_\w+\s+\\u_spine_h\.gen_tile\[0\]\.u_clamp\.gen_bit\[118\]\.u_and\s+\(\s*\.A\(([^)]*)\)),\s*\.B\([^)]*\)",
               r"\1, .B(\2)",
               "map_valid clamp of tile 0 enabled by the tile output itself")
        results.append(expect_fail("missing_clamp", folder,
                                   ["--bench", "power", "--top", netlist, "--tile", "rtl"],
                                   r"ERROR unknown \(VDD_SW off\): u_spine_h\.gen_tile\[0\]\.u_clamp\.gen_bit\[118\]"))

        # The rows around the power cycle are expected with one wrong byte each
        folder = os.path.join(out, "wrong_rows")
        case = os.path.join(folder, "case")
        os.makedirs(case, exist_ok=True)
        for name in ("in.hex", "regs.hex", "expect.hex"):
            shutil.copy(os.path.join(ROOT, "tests/cases/literal", name), case)
        lines = open(os.path.join(ROOT, "tests/cases/literal/out.hex")).read().splitlines()
        row = 0
        first = True
        flipped = 0
        for index, line in enumerate(lines):
            beat = int(line, 16)
            if beat >> 77:
                break
            if first and 3 <= row <= 8 and beat & (1 << 64):
                lines[index] = f"{beat ^ 1:020X}"
                flipped += 1
            first = bool(beat & (1 << 76))
            row += first
        if flipped == 0:
            stop("no output row to corrupt in the literal case")
        with open(os.path.join(case, "out.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"planted: bit 0 flipped in the expected first beat of {flipped} of output rows 3 to 8")
        results.append(expect_fail("wrong_rows", folder,
                                   ["--bench", "power", "--top", args.top, "--tile", "rtl",
                                    "--case", os.path.relpath(case, ROOT)],
                                   r"ERROR row \d+ beat 0 \(after power-up\): expected"))

    if not all(results):
        stop(f"{results.count(False)} of {len(results)} broken inputs passed or failed for another reason")
    say(f"PASS every one of {len(results)} broken inputs was caught")


if __name__ == "__main__":
    main()
