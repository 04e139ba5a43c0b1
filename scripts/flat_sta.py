#!/usr/bin/env python3
# Flat timing of both levels in OpenSTA

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "tiles_off", "shift")
CORNERS = ("SS", "FF")
JUDGED = {"SS": "setup", "FF": "hold"}


def say(text):
    print(f"flat_sta: {text}", flush=True)


def level_files(folder, corners):
    files = {"netlist": folder / "layout" / "final.v"}
    for corner in corners:
        files[corner] = folder / "parasitics" / f"{corner}.spef"
    return files


def describe(path):
    stat = path.stat()
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(stat.st_mtime))
    return {"path": str(path), "bytes": stat.st_size, "mtime": stat.st_mtime, "stamp": stamp}


def signoff_verdict(folder):
    report = folder / "report.json"
    if not report.is_file():
        return None, {}
    data = json.loads(report.read_text())
    return data.get("verdict"), data.get("figures", {})


def run_session(session, script, timeout):
    folder = session["folder"]
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    (folder / "results.txt").unlink(missing_ok=True)
    say(f"start {session['name']}")
    started = time.time()
    with log.open("w") as stream:
        try:
            status = subprocess.run(["sta", "-no_init", "-exit", "-threads", "2", str(script)],
                                    env=session["env"], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    session["status"] = status
    session["seconds"] = round(time.time() - started)
    say(f"end {session['name']}: exit {status} after {session['seconds']} s")
    return session


def parse_session(session):
    """Results, peak memory and anything in the log that the session did not account for."""
    folder = session["folder"]
    results = {}
    if (folder / "results.txt").is_file():
        for line in (folder / "results.txt").read_text().splitlines():
            key, _, value = line.partition(" ")
            results[key] = value
    text = (folder / "sta.log").read_text(errors="replace") if (folder / "sta.log").is_file() else ""
    peaks = re.findall(r"^flat_sta: phase \S+ \(\d+ s, peak (\S+) GB\)", text, re.M)
    errors = re.findall(r"^flat_sta: ERROR (.*)$", text, re.M)
    stray = re.findall(r"^(?:Warning|Error).*$", text, re.M)
    session["results"] = results
    session["peak_gb"] = float(peaks[-1]) if peaks else None
    session["error"] = errors[0] if errors else None
    session["stray"] = stray
    return session


def number(value):
    return None if value in (None, "none") else float(value)


def judge(session, failures):
    name, mode, corner = session["name"], session["mode"], session["corner"]
    results = session["results"]

    def fail(kind, text):
        failures.append({"kind": kind, "session": name, "mode": mode, "corner": corner, "text": text})

    if session["status"] != 0 or results.get("done") != "1":
        fail("session", f"{name}: {session['error'] or 'exit ' + str(session['status']) + ', incomplete'}")
        return
    if session["stray"]:
        fail("warnings", f"{name}: {len(session['stray'])} warnings or errors in sta.log, first: {session['stray'][0]}")
    if session["design"] != "kuching_dre":
        return
    if int(results["check_setup_faults"]):
        fail("check_setup", f"{name}: check_setup found {results['check_setup_faults']} clock, loop or generated clock faults")
    unconstrained = int(results["unconstrained_endpoints"])
    inside = int(results["unconstrained_in_tiles"])
    if mode == "func" and unconstrained:
        fail("unconstrained", f"{name}: {unconstrained} unconstrained endpoints, {inside} of them inside tiles")
    if mode == "tiles_off" and unconstrained > inside:
        fail("unconstrained", f"{name}: {unconstrained - inside} unconstrained endpoints outside the tiles")
    check = JUDGED[corner]
    worst = number(results.get(f"{check}_wns_ps"))
    if worst is None:
        fail(check, f"{name}: no {check} path was timed")
    elif worst < 0:
        fail(check, f"{name}: {check} WNS {worst:.1f} ps, TNS {results[f'{check}_tns_ps']} ps")


def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def port_references(folder, mode, corner):
    """The reference pin of each clock's port delays in the top's own sign-off run, from its effective SDC.

    In the flat netlist the SDC's mean clock arrival would count the tiles' registers too, which the top alone leaves out
    as macro pins, and the port budgets would move with the tiles' latency. The flat session takes the pins that
    sign-off chose instead."""
    path = folder / "timing" / mode / corner / "effective.sdc"
    if not path.is_file():
        raise ValueError(f"no effective SDC {path} from the top's sign-off run")
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+?)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    for line in path.read_text().splitlines():
        match = pattern.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    if not found:
        raise ValueError(f"{path} names no reference pin")
    for clock, pins in found.items():
        if len(pins) != 1:
            raise ValueError(f"{path} gives clock {clock} {len(pins)} reference pins: {sorted(pins)[:3]}")
    return {clock: pins.pop() for clock, pins in found.items()}


def main():
    parser = argparse.ArgumentParser(description="Flat timing of kuching_dre with every tile from its own netlist and SPEF")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's sign-off output folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/kuching_dre.sdc")
    parser.add_argument("--tile-sdc", type=Path, default=ROOT / "constraints/dre_tile.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--spef-warnings", type=int, default=10,
                        help="SPEF read warnings plus unannotated drivers allowed in a session")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once, 1 or 2")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    if any(mode not in MODES for mode in modes) or any(corner not in CORNERS for corner in corners):
        sys.exit(f"flat_sta: modes are {', '.join(MODES)} and corners {', '.join(CORNERS)}")
    if args.jobs not in (1, 2):
        sys.exit("flat_sta: --jobs is 1 or 2, each session using two threads")
    complete = sorted(modes) == sorted(MODES) and sorted(corners) == sorted(CORNERS)
    script = ROOT / "scripts/flat_sta.tcl"
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # check every input before starting a session
    tile_files = level_files(args.tile, corners)
    top_files = level_files(args.top, corners)
    inputs = {f"tile {key}": path for key, path in tile_files.items()}
    inputs |= {f"top {key}": path for key, path in top_files.items()}
    inputs |= {"sdc": args.sdc, "tile sdc": args.tile_sdc, "session script": script}
    described = {}
    for label, path in inputs.items():
        if path.is_file():
            described[label] = describe(path)
            say(f"input {label}: {path} ({described[label]['bytes']} bytes, {described[label]['stamp']})")
        else:
            failures.append({"kind": "missing", "session": None, "mode": None, "corner": None,
                             "text": f"missing file {path} ({label})"})
            say(f"input {label}: MISSING {path}")
    for label, folder in (("tile", args.tile), ("top", args.top)):
        verdict, _ = signoff_verdict(folder)
        say(f"{label} folder {folder}: " + (f"sign-off verdict {verdict}" if verdict else "no report.json, not a sign-off output"))

    # one session for each mode and corner, and the tile alone in func at FF
    sessions = []
    if not failures:
        common = dict(os.environ, FLAT_SPEF_WARNINGS=str(args.spef_warnings), FLAT_TILE_COUNT=str(args.tiles),
                      FLAT_TILE_NETLIST=str(tile_files["netlist"].resolve()))
        for mode in modes:
            for corner in corners:
                try:
                    references = port_references(args.top, mode, corner)
                except ValueError as error:
                    failures.append({"kind": "reference", "session": f"{mode}_{corner}", "mode": mode, "corner": corner,
                                     "text": str(error)})
                    say(f"port references {mode} {corner}: {error}")
                    continue
                say(f"port references {mode} {corner}: " + ", ".join(f"{clock} {pin}" for clock, pin in sorted(references.items())))
                env = dict(common, FLAT_DESIGN="kuching_dre", FLAT_MODE=mode, FLAT_CORNER=corner,
                           FLAT_PORT_REFERENCES=" ".join(f"{clock} {pin}" for clock, pin in sorted(references.items())),
                           FLAT_SDC=str(args.sdc.resolve()), FLAT_TOP_NETLIST=str(top_files["netlist"].resolve()),
                           FLAT_TOP_SPEF=str(top_files[corner].resolve()), FLAT_TILE_SPEF=str(tile_files[corner].resolve()))
                sessions.append({"name": f"{mode}_{corner}", "design": "kuching_dre", "mode": mode, "corner": corner, "env": env})
        if "func" in modes and "FF" in corners:
            env = dict(common, FLAT_DESIGN="dre_tile", FLAT_MODE="func", FLAT_CORNER="FF",
                       FLAT_SDC=str(args.tile_sdc.resolve()), FLAT_TILE_SPEF=str(tile_files["FF"].resolve()))
            sessions.append({"name": "tile_alone_func_FF", "design": "dre_tile", "mode": "func", "corner": "FF", "env": env})
        for session in sessions:
            session["folder"] = (args.out / session["name"]).resolve()
            session["env"]["FLAT_SESSION"] = str(session["folder"])
        say(f"{len(sessions)} sessions, {args.jobs} at a time, 2 threads each")
        started = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            list(pool.map(lambda session: run_session(session, script, args.timeout), sessions))
        wall = round(time.time() - started)
        for session in sessions:
            parse_session(session)
            judge(session, failures)
        say(f"all sessions took {wall} s")

    # summary
    lines = []
    flat = [session for session in sessions if session["design"] == "kuching_dre"]
    if flat:
        rows = [("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unconstrained", "in tiles",
                 "SPEF warnings", "unannotated", "time s", "peak GB")]
        for session in flat:
            results = session["results"]
            rows.append((session["mode"], session["corner"],
                         *(results.get(key, "-") for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
                                                               "unconstrained_endpoints", "unconstrained_in_tiles",
                                                               "spef_warnings", "unannotated_drivers")),
                         session["seconds"], session["peak_gb"] if session["peak_gb"] is not None else "-"))
        lines += ["Slack in ps. Setup is judged at SS and hold at FF. Unconstrained endpoints fail func, and in tiles_off",
                  "those outside the tiles (whose clocks are held at 0 there); shift is reported only.", *table(rows), ""]
    alone = next((session for session in sessions if session["design"] == "dre_tile"), None)
    flat_ff = next((session for session in flat if session["name"] == "func_FF"), None)
    if alone and flat_ff:
        own = number(alone["results"].get("tile_hold_ps.alone"))
        _, figures = signoff_verdict(args.tile)
        rows = [("tile", "hold inside, flat", "alone", "flat minus alone")]
        for key, value in sorted(flat_ff["results"].items()):
            if key.startswith("tile_hold_ps."):
                inside = number(value)
                change = f"{inside - own:+.1f}" if inside is not None and own is not None else "-"
                rows.append((key.split(".", 1)[1], value, alone["results"].get("tile_hold_ps.alone", "-"), change))
        lines += ["Hold of paths inside each tile, func at FF (ps); alone is the tile with its own SDC and SPEF.", *table(rows)]
        if "hold_slack_func_FF_ns" in figures:
            lines.append(f"The tile's sign-off run gives hold_slack_func_FF_ns {figures['hold_slack_func_FF_ns']}.")
        lines.append("")
    if failures:
        lines += ["Failures:", *(f"  {failure['text']}" for failure in failures), ""]
    if failures:
        verdict = "FAIL"
    elif complete:
        verdict = "PASS"
    else:
        verdict = "PARTIAL"
        lines.append(f"Only modes {','.join(modes)} at corners {','.join(corners)} were run, so this is no pass.")
    lines.append(f"FLAT STA {verdict}")
    print("\n".join(lines), flush=True)
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    record = {"verdict": verdict, "modes": modes, "corners": corners, "inputs": described, "failures": failures,
              "sessions": {session["name"]: {key: session[key] for key in ("design", "mode", "corner", "status", "seconds",
                                                                            "peak_gb", "error", "stray", "results")}
                           for session in sessions}}
    (args.out / "summary.json").write_text(json.dumps(record, indent=1) + "\n")
    sys.exit({"PASS": 0, "FAIL": 1, "PARTIAL": 3}[verdict])


if __name__ == "__main__":
    main()
