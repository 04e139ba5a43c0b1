#!/usr/bin/env python3
# Bad inputs for the flat timing check

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SDC = ROOT / "constraints/kuching_dre.sdc"
MARGIN = 25.0


def say(text):
    print(f"flat_sta_test: {text}", flush=True)


def link_level(source, target, skip=()):
    """A level folder of links to the source's files, less those named in skip."""
    # the effective SDCs give the flat run the top's port reference pins; a tile's folder has them too
    effective = [f"timing/{mode}/{corner}/effective.sdc" for mode in ("func", "tiles_off", "shift") for corner in ("SS", "FF")]
    for relative in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef", *effective):
        if relative.startswith("timing/") and not (source / relative).is_file():
            continue
        path = target / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.unlink(missing_ok=True)
        if relative not in skip:
            path.symlink_to((source / relative).resolve())
    return target


def check_run(name, options, out, common, jobs):
    """Run the check and return its exit status and summary."""
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(ROOT / "scripts/flat_sta.py"), *common, "--jobs", str(jobs), "--out", str(folder), *options]
    say(f"{name}: {' '.join(command[1:])}")
    with (folder / "check.log").open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    summary = folder / "summary.json"
    record = json.loads(summary.read_text()) if summary.is_file() else {}
    say(f"{name}: exit {status}, verdict {record.get('verdict', 'none')}, log {folder / 'check.log'}")
    return status, record


def result(record, session, key):
    value = record.get("sessions", {}).get(session, {}).get("results", {}).get(key)
    return None if value in (None, "none") else float(value)


def kinds(record):
    return {(failure["kind"], failure["session"]) for failure in record.get("failures", [])}


def texts(record):
    return [failure["text"] for failure in record.get("failures", [])]


def same_inputs(record, tile, top):
    wanted = {"tile netlist": tile / "layout/final.v", "top netlist": top / "layout/final.v", "sdc": SDC,
              "session script": ROOT / "scripts/flat_sta.tcl"}
    for corner in ("SS", "FF"):
        wanted[f"tile {corner}"] = tile / f"parasitics/{corner}.spef"
        wanted[f"top {corner}"] = top / f"parasitics/{corner}.spef"
    for label, path in wanted.items():
        seen = record.get("inputs", {}).get(label)
        if not seen or not path.is_file() or Path(seen["path"]).resolve() != path.resolve():
            return False
        if seen["bytes"] != path.stat().st_size or seen["mtime"] != path.stat().st_mtime:
            return False
    return True


def completed(record, session):
    data = record.get("sessions", {}).get(session, {})
    return data.get("status") == 0 and data.get("results", {}).get("done") == "1"


def main():
    parser = argparse.ArgumentParser(description="Runs the flat timing check on bad inputs, each of which it must fail")
    parser.add_argument("--tile", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--baseline", type=Path, help="a full run of the check on the same inputs, used if it matches")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, 1 or 2")
    parser.add_argument("--spef-warnings", type=int, default=10)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    common = ["--spef-warnings", str(args.spef_warnings)]
    verdicts = []

    def expect(case, good, text):
        verdicts.append(good)
        say(f"{case}: {'ok' if good else 'WRONG'}, {text}")

    # time the good inputs in func, or take a matching full run
    baseline = None
    if args.baseline and (args.baseline / "summary.json").is_file():
        baseline = json.loads((args.baseline / "summary.json").read_text())
        if same_inputs(baseline, args.tile, args.top) and completed(baseline, "func_SS") and completed(baseline, "func_FF"):
            say(f"baseline: the run in {args.baseline} is on the same inputs")
        else:
            baseline = None
    if baseline is None:
        _, baseline = check_run("baseline", ["--tile", str(args.tile), "--top", str(args.top), "--modes", "func"],
                                args.out, common, args.jobs)
    if not (completed(baseline, "func_SS") and completed(baseline, "func_FF")):
        say("baseline: the check did not complete on the good inputs, so no case can be judged")
        print("FLAT STA TEST FAIL")
        sys.exit(1)
    setup = result(baseline, "func_SS", "setup_wns_ps")
    hold = result(baseline, "func_FF", "hold_wns_ps")
    unconstrained = result(baseline, "func_SS", "unconstrained_endpoints")
    if setup is None or hold is None:
        say("baseline: no setup or no hold path was timed, so the slack cases can't be judged")
        print("FLAT STA TEST FAIL")
        sys.exit(1)
    say(f"baseline: func setup WNS {setup} ps at SS, hold WNS {hold} ps at FF, {unconstrained:.0f} unconstrained endpoints")

    # a missing SPEF
    top = link_level(args.top, args.out / "inputs/missing_spef/kuching_dre", skip=("parasitics/FF.spef",))
    status, record = check_run("missing_spef", ["--tile", str(args.tile), "--top", str(top), "--modes", "func"],
                               args.out, common, args.jobs)
    expect("missing_spef", status == 1 and ("missing", None) in kinds(record) and not record.get("sessions"),
           f"exit {status}, {texts(record)[:1]}")

    # the top's SPEF given as the tile's
    tile = link_level(args.tile, args.out / "inputs/swapped_spef/dre_tile", skip=("parasitics/FF.spef",))
    (tile / "parasitics/FF.spef").symlink_to((args.top / "parasitics/FF.spef").resolve())
    status, record = check_run("swapped_spef", ["--tile", str(tile), "--top", str(args.top), "--modes", "func", "--corners", "FF"],
                               args.out, common, args.jobs)
    expect("swapped_spef", status == 1 and ("session", "func_FF") in kinds(record)
           and any("not dre_tile" in text for text in texts(record)), f"exit {status}, {texts(record)[:1]}")

    # tighter clock uncertainty, by the good slack and a margin
    setup_more = max(setup, 0.0) + MARGIN
    hold_more = max(hold, 0.0) + MARGIN
    text = SDC.read_text()
    text, count_setup = re.subn(r"set_clock_uncertainty -setup (\d+)", lambda m: f"set_clock_uncertainty -setup {int(m[1]) + setup_more}", text)
    text, count_hold = re.subn(r"set_clock_uncertainty -hold (\d+)", lambda m: f"set_clock_uncertainty -hold {int(m[1]) + hold_more}", text)
    if (count_setup, count_hold) != (1, 1):
        sys.exit(f"flat_sta_test: expected one setup and one hold uncertainty in {SDC}, found {count_setup} and {count_hold}")
    tight = args.out / "inputs/tight.sdc"
    tight.write_text(text)
    status, record = check_run("tight_uncertainty", ["--tile", str(args.tile), "--top", str(args.top), "--modes", "func",
                                                     "--sdc", str(tight)], args.out, common, args.jobs)
    tight_setup = result(record, "func_SS", "setup_wns_ps")
    tight_hold = result(record, "func_FF", "hold_wns_ps")
    expect("tight_uncertainty setup", status == 1 and ("setup", "func_SS") in kinds(record)
           and tight_setup is not None and tight_setup < 0 and tight_setup <= setup,
           f"setup uncertainty +{setup_more:.1f} ps, WNS {setup} -> {tight_setup} ps")
    expect("tight_uncertainty hold", status == 1 and ("hold", "func_FF") in kinds(record)
           and tight_hold is not None and abs(tight_hold - (hold - hold_more)) <= 0.5,
           f"hold uncertainty +{hold_more:.1f} ps, WNS {hold} -> {tight_hold} ps")

    # register port outputs left without an output delay, and a tile SPEF that lacks some nets
    text, count = re.subn(r"^set_output_delay .*\$reg_outputs\n", "", SDC.read_text(), flags=re.M)
    if count != 2:
        sys.exit(f"flat_sta_test: expected two output delays on reg_outputs in {SDC}, found {count}")
    loose = args.out / "inputs/loose.sdc"
    loose.write_text(text)
    tile = link_level(args.tile, args.out / "inputs/thin_spef/dre_tile", skip=("parasitics/FF.spef",))
    dropped = 0
    with (args.tile / "parasitics/FF.spef").open() as source, (tile / "parasitics/FF.spef").open("w") as target:
        nets = 0
        skipping = False
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                skipping = nets % 50 == 0 and dropped < 40
                dropped += skipping
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        loose_run = pool.submit(check_run, "unconstrained", ["--tile", str(args.tile), "--top", str(args.top), "--modes", "func",
                                                             "--corners", "SS", "--sdc", str(loose)], args.out, common, 1)
        thin_run = pool.submit(check_run, "thin_spef", ["--tile", str(tile), "--top", str(args.top), "--modes", "func",
                                                        "--corners", "FF"], args.out, common, 1)
        status, record = loose_run.result()
        count = result(record, "func_SS", "unconstrained_endpoints")
        expect("unconstrained", status == 1 and ("unconstrained", "func_SS") in kinds(record) and count is not None
               and count > unconstrained, f"{unconstrained:.0f} -> {count:.0f} unconstrained endpoints")
        status, record = thin_run.result()
        expect("thin_spef", status == 1 and ("session", "func_FF") in kinds(record)
               and any("parasitics:" in text for text in texts(record)),
               f"{dropped} nets dropped from the tile SPEF, exit {status}, {texts(record)[:1]}")

    good = all(verdicts)
    say(f"{sum(verdicts)} of {len(verdicts)} cases failed the check as expected")
    print(f"FLAT STA TEST {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
