#!/usr/bin/env python3
"""Cell count of a mapped netlist"""

import argparse
import collections
import re
import sys

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("--slvt-max-pct", type=float, required=True)
    args = parser.parse_args()

    # count instances by master
    masters = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    # leave out fill and taps, which a routed netlist lists but which hold no logic
    physical = {m: n for m, n in masters.items() if m.startswith(("FILLER", "TAPCELL", "DECAP"))}
    for master in physical:
        del masters[master]
    total = sum(masters.values())
    if total == 0:
        sys.exit(f"cell_report: no cell instance found in {args.netlist}")

    # group by Vt and kind
    by_vt = collections.Counter()
    for master, count in masters.items():
        match = re.search(r"_ASAP7_75t_(SL|SRAM|L|R)$", master)
        by_vt[VTS[match.group(1)] if match else "other"] += count
    flops = sum(n for m, n in masters.items() if m.startswith(("DFF", "SDF")))
    gates = sum(n for m, n in masters.items() if m.startswith("ICG"))
    slvt_pct = 100.0 * by_vt["SLVT"] / total

    lines = [f"cells       {total}", f"flops       {flops}", f"clock gates {gates}",
             f"fill, taps  {sum(physical.values())} (not counted)"]
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        if by_vt[vt]:
            lines.append(f"{vt:<11} {by_vt[vt]:>7}  {100.0 * by_vt[vt] / total:5.1f}%")
    lines.append("")
    lines.append("cells by type")
    for master, count in sorted(masters.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {master:<32} {count:>7}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as report:
        report.write(text)
    print("\n".join(lines[:9]))

    # hold the SLVT share to its limit
    if slvt_pct > args.slvt_max_pct:
        sys.exit(f"cell_report: SLVT is {slvt_pct:.1f}% of cells, above {args.slvt_max_pct}%")
    print(f"cell_report: SLVT {slvt_pct:.1f}% of cells, limit {args.slvt_max_pct}%")


if __name__ == "__main__":
    main()
