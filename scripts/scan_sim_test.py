#!/usr/bin/env python3
# Scan shift simulation on netlists with planted chain faults

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_sim  # noqa: E402


def say(text):
    print(f"scan_sim_test: {text}", flush=True)


def statement_span(text, name):
    # start and end of one instance statement in the netlist text
    raw = name + " " if name.startswith("\\") else name
    match = re.search(r"\s" + re.escape(raw) + r"\s*\(", text)
    if not match:
        raise scan_sim.CheckError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def get_pin(text, name, pin):
    start, end = statement_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise scan_sim.CheckError(f"{name} has no {pin} pin")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise scan_sim.CheckError(f"{name} has {count} {pin} pins")
    return text[:start] + statement + text[end:]


def swap_pins(text, first, second, pin):
    first_net, second_net = get_pin(text, first, pin), get_pin(text, second, pin)
    text = set_pin(text, first, pin, second_net)
    return set_pin(text, second, pin, first_net)


def verdict(verdicts, index):
    return verdicts.get(index, ("", "", ""))


def plant_tile_faults(design, chains, text):
    module = design.modules[design.top]

    def flop(chain, position):
        return module.instances[chains[chain]["members"][position]].name

    # chains 0 and 1 exchange tails
    text = swap_pins(text, flop(0, 100), flop(1, 100), "SI")
    say(f"chains 0 and 1: swapped SI of {flop(0, 100)} and {flop(1, 100)}")

    # chain 2 cut open
    text = set_pin(text, flop(2, 500), "SI", "")
    say(f"chain 2: SI of {flop(2, 500)} left open")

    # chain 3 keeps its wiring but one flop never shifts
    text = set_pin(text, flop(3, 700), "SE", "1'b0")
    say(f"chain 3: SE of {flop(3, 700)} tied low")

    # chain 4 closes a ring of 700 flops and skips them
    text = swap_pins(text, flop(4, 200), flop(4, 900), "SI")
    say(f"chain 4: swapped SI of {flop(4, 200)} and {flop(4, 900)}")

    orphans = len(chains[2]["members"]) - 500 + 700
    total = len(design.scan_flop_positions(module))

    def expectations(verdicts, log):
        return [
            ("chain 0 fails", verdict(verdicts, 0)[1] == "FAIL"),
            ("chain 1 fails", verdict(verdicts, 1)[1] == "FAIL"),
            ("chain 2 fails, the trace stops at the cut",
             verdict(verdicts, 2)[1] == "FAIL" and "reaches no scan input" in verdict(verdicts, 2)[2]),
            ("chain 3 fails in simulation only",
             verdict(verdicts, 3)[1] == "FAIL" and "pattern not found" in verdict(verdicts, 3)[2]
             and "chain stops" not in verdict(verdicts, 3)[2]),
            ("chain 4 shifts 700 cycles short", verdict(verdicts, 4)[0] == str(chains[4]["flops"] - 700)),
            (f"the ring's 700 flops and the {orphans - 700} past the cut are on no chain",
             f"{orphans} of {total} scan flops are on no chain" in log),
        ]

    return text, expectations


def plant_top_faults(design, chains, text):
    module = design.modules[design.top]
    links = design.connectivity[design.top]

    def flop(chain, position):
        return module.instances[chains[chain]["members"][position]].name

    # chains 0 and 1 of the top's own flops exchange tails
    text = swap_pins(text, flop(0, 300), flop(1, 300), "SI")
    say(f"chains 0 and 1: swapped SI of {flop(0, 300)} and {flop(1, 300)}")

    # the lockup latch loses its input
    latched = [index for index, chain in enumerate(chains) if chain["latches"]]
    if not latched:
        raise scan_sim.CheckError("no chain has a lockup latch")
    latch_chain = latched[0]
    latch = chains[latch_chain]["latches"][0]
    text = set_pin(text, latch, "D", "")
    say(f"chain {latch_chain}: D of {latch} left open")

    # a tile chain's clamp closed, so that only the simulation can see it
    tile_chain = next(index for index, chain in enumerate(chains) if chain["segments"][0][0] != "own")
    tile_name, inner = chains[tile_chain]["segments"][0]
    position = next(number for number, instance in enumerate(module.instances) if instance.name == tile_name)
    net = links["pins"][position][f"{scan_sim.SCAN_OUT}[{inner['end']}]"]
    loads = design.fanout(module, net)
    if len(loads) != 1 or loads[0][0] != "pin":
        raise scan_sim.CheckError(f"{tile_name} {scan_sim.SCAN_OUT}[{inner['end']}] does not feed one gate")
    clamp = module.instances[loads[0][1]]
    enable = [pin for pin in design.cells[clamp.cell].inputs() if pin != loads[0][2]]
    text = set_pin(text, clamp.name, enable[0], "1'b0")
    say(f"chain {tile_chain}: {enable[0]} of clamp {clamp.name} tied low")

    faulty = {0, 1, latch_chain, tile_chain}

    def expectations(verdicts, log):
        return [
            ("chain 0 fails", verdict(verdicts, 0)[1] == "FAIL"),
            ("chain 1 fails", verdict(verdicts, 1)[1] == "FAIL"),
            (f"chain {latch_chain} fails, the trace stops at the latch",
             verdict(verdicts, latch_chain)[1] == "FAIL" and "reaches no scan input" in verdict(verdicts, latch_chain)[2]),
            (f"chain {tile_chain} fails in simulation only",
             verdict(verdicts, tile_chain)[1] == "FAIL" and "pattern not found" in verdict(verdicts, tile_chain)[2]
             and "chain stops" not in verdict(verdicts, tile_chain)[2]),
            (f"the other {len(chains) - len(faulty)} chains pass",
             all(verdict(verdicts, index)[1] == "PASS" for index in range(len(chains)) if index not in faulty)),
        ]

    return text, expectations


def main():
    parser = argparse.ArgumentParser(description="Plant scan chain faults in a netlist and check that the simulation fails.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the level's first, then its blocks")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # trace the good netlist to pick the cells to disturb
    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise scan_sim.CheckError(f"missing file {path}")
        design = scan_sim.Design(args.top, args.netlist, args.model)
        chains, problems = design.check_chains(args.top)
        if problems:
            raise scan_sim.CheckError(f"the good netlist has {len(problems)} chain problems: {problems[0]}")
        text = Path(args.netlist[0]).read_text()
        plant = plant_top_faults if design.used_modules[1:] else plant_tile_faults
        text, expectations = plant(design, chains, text)
    except (scan_sim.CheckError, StopIteration, IndexError) as error:
        say(f"FAIL cannot plant the faults: {error}")
        return 1

    bad = out / f"{args.top}_bad.v"
    bad.write_text(text)
    say(f"simulating {bad}")
    command = [sys.executable, str(Path(__file__).resolve().parent / "scan_sim.py"), "--top", args.top,
               "--netlist", str(bad), "--out", str(out / args.top)]
    command += [item for path in args.netlist[1:] for item in ("--netlist", path)]
    command += [item for path in args.model for item in ("--model", path)]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / f"{args.top}.log").write_text(log)
    print(log, end="")

    # each planted fault must show
    verdicts = {}
    for line in log.splitlines():
        match = re.match(rf"{args.top} chain\s+(\d+) length\s+(\S+) .* (PASS|FAIL)\b", line)
        if match:
            verdicts[int(match.group(1))] = (match.group(2), match.group(3), line)
    checks = [
        ("exit status is not 0", result.returncode != 0),
        ("final line is SCAN SIM FAIL", f"SCAN SIM FAIL {args.top}" in log),
        (f"a line for each of the {len(chains)} chains", sorted(verdicts) == list(range(len(chains)))),
    ] + expectations(verdicts, log)
    missed = 0
    for name, held in checks:
        say(f"{'ok  ' if held else 'MISS'} {name}")
        missed += not held
    if missed:
        say(f"FAIL {args.top}: {missed} of {len(checks)} checks missed")
        return 1
    say(f"PASS {args.top}: every planted fault failed the scan shift simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
