#!/usr/bin/env python3
# Cell models for four-state simulation

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
STORAGE_DELAY_NS = 0.01
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.S | re.M)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.S | re.M)


def convert(text):
    # The kit's cells read their inputs through the delayed copies that
    # $setuphold makes. Without timing checks those copies are undriven, so
    # each is tied to its pin.
    text = SPECIFY.sub("", text)
    count = 0

    def tie(match):
        nonlocal count
        name, ports, body = match.group(1), match.group(2) or "", match.group(3)
        pins = {pin.strip() for pin in ports.split(",")}
        delayed = []
        for declaration in re.findall(r"^\s*wire\s+([^;]*);", body, re.M):
            for wire in declaration.split(","):
                wire = wire.strip()
                if wire.startswith("delayed_") and wire[len("delayed_"):] in pins:
                    delayed.append(wire)
        ties = "".join(f"\tassign {wire} = {wire[len('delayed_'):]};\n" for wire in delayed)

        # Flip-flop and latch outputs change 10 ps after the clock edge. With
        # zero-delay clock buffers a flip-flop deep in a clock tree would
        # otherwise take the new value of one near the root.
        body = STORAGE_OUTPUT.sub(rf"\1buf #({STORAGE_DELAY_NS}) (\2, \3);", body)
        count += 1
        header = f"module {name} ({ports});" if ports else f"module {name};"
        return f"{header}{body}{ties}endmodule"

    return MODULE.sub(tie, text), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read and convert the RVT models
    parts = []
    total = 0
    for name in KIT_FILES:
        path = os.path.join(args.kit, name)
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"sim_cell_models: FAIL {error}")
        text, count = convert(text)
        if count == 0:
            sys.exit(f"sim_cell_models: FAIL no module found in {path}")
        print(f"sim_cell_models: {name}: {count} cells")
        total += count
        parts.append(text)
    rvt = "\n".join(parts)

    # Copy every cell for the other thresholds
    copies = [rvt]
    for threshold in THRESHOLDS[1:]:
        copies.append(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", rvt))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(copies))
    print(f"sim_cell_models: {total} cells in {len(THRESHOLDS)} thresholds written to {args.out}")
    print("sim_cell_models: PASS")


if __name__ == "__main__":
    main()
