#!/usr/bin/env python3
# Tile output clamp check

import argparse
import re
import sys
from collections import defaultdict

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BUFFER_CELL = re.compile(r"^(BUFx|HB\dx)")
CLAMP_CELL = re.compile(r"^AND2x\d+_ASAP7")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top(text, separator=","):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def normalise(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def expand(expression, widths):
    # Flatten a port expression into bit names, most significant first
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    if re.match(r"^\d+'[bhdBHD]", expression):
        width = int(expression.split("'")[0])
        return ["<const>"] * width
    escaped = expression.startswith("\\")
    if escaped:
        name = expression.split()[0][1:]
        return [name]
    match = re.match(r"^(" + IDENT + r")\s*\[(\d+):(\d+)\]$", expression)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{i}]" for i in range(high, low + step, step)]
    match = re.match(r"^(" + IDENT + r")\s*\[(\d+)\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    width = widths.get(expression)
    if width:
        high, low = width
        step = -1 if high >= low else 1
        return [f"{expression}[{i}]" for i in range(high, low + step, step)]
    return [expression]


def read_tile_outputs(path):
    # Take output pins and widths from the tile's LEF or Verilog view
    text = open(path).read()
    outputs = {}
    if path.endswith(".lef"):
        for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, flags=re.S):
            if re.search(r"DIRECTION\s+OUTPUT", match.group(2)):
                outputs[match.group(1)] = 1
        return outputs
    for match in re.finditer(r"\boutput\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(" + IDENT + r")", text):
        if match.group(1):
            outputs[match.group(3)] = (int(match.group(1)), int(match.group(2)))
        else:
            outputs[match.group(3)] = None
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Check that every tile output into the top passes a clamp.")
    parser.add_argument("netlist", help="top-level netlist")
    parser.add_argument("tile_view", help="tile LEF or Verilog view giving the output pins")
    parser.add_argument("--top", default="kuching_dre")
    parser.add_argument("--tile-cell", default="dre_tile")
    args = parser.parse_args()

    print(f"check_clamps: reading {args.netlist}")
    text = strip_comments(open(args.netlist).read())
    match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        print(f"check_clamps: FAIL module {args.top} not found")
        return 1
    body = match.group(1)

    widths = {}
    ports_out = set()
    for decl in re.finditer(r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENT + r"(?:\s*,\s*" + IDENT + r")*)\s*;", body):
        for name in decl.group(4).split(","):
            name = normalise(name)
            if decl.group(2):
                widths[name] = (int(decl.group(2)), int(decl.group(3)))
            if decl.group(1) == "output":
                if decl.group(2):
                    high, low = widths[name]
                    step = -1 if high >= low else 1
                    ports_out.update(f"{name}[{i}]" for i in range(high, low + step, step))
                else:
                    ports_out.add(name)

    # Collect instance pin connections
    loads = defaultdict(list)
    drivers = {}
    instances = {}
    tile_outputs = read_tile_outputs(args.tile_view)
    if not tile_outputs:
        print(f"check_clamps: FAIL no output pins read from {args.tile_view}")
        return 1
    instance_pattern = re.compile(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\)\s*;", flags=re.S)
    for statement in re.finditer(instance_pattern, body):
        cell = normalise(statement.group(1))
        name = normalise(statement.group(2))
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(" + IDENT + r")\s*\(((?:[^()]|\([^()]*\))*)\)", statement.group(3)):
            connections[normalise(pin.group(1))] = expand(pin.group(2), widths)
        instances[name] = (cell, connections)

    assigns = {}
    for statement in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body, flags=re.S):
        left = expand(statement.group(1), widths)
        right = expand(statement.group(2), widths)
        for target, source in zip(left, right):
            assigns[target] = source

    tiles = [name for name, (cell, _) in instances.items() if cell == args.tile_cell]
    if not tiles:
        print(f"check_clamps: FAIL no {args.tile_cell} instances")
        return 1

    for name, (cell, connections) in instances.items():
        if cell == args.tile_cell:
            for pin, bits in connections.items():
                if pin in tile_outputs:
                    for bit in bits:
                        drivers[bit] = (name, pin)
                else:
                    for bit in bits:
                        loads[bit].append((name, pin))
            continue
        for pin, bits in connections.items():
            if pin in ("Y", "Q", "QN", "GCLK", "rd_out", "CON", "SN"):
                for bit in bits:
                    drivers[bit] = (name, pin)
            else:
                for bit in bits:
                    loads[bit].append((name, pin))
    for target, source in assigns.items():
        loads[source].append(("<assign>", target))

    def root_of(net):
        seen = 0
        while net in drivers and seen < 64:
            driver, pin = drivers[net]
            cell = instances[driver][0] if driver in instances else ""
            if not BUFFER_CELL.match(cell):
                break
            net = instances[driver][1]["A"][0]
            seen += 1
        return net

    failures = []
    clamped = 0
    enable_roots = set()
    for tile in sorted(tiles):
        connections = instances[tile][1]
        for pin, bits in connections.items():
            if pin not in tile_outputs:
                continue
            for bit in bits:
                if bit == "<const>":
                    failures.append(f"{tile}/{pin} tied to a constant")
                    continue
                sinks = loads.get(bit, [])
                if bit in ports_out:
                    failures.append(f"{tile}/{pin} net {bit} drives a top-level port directly")
                if not sinks:
                    continue
                for sink, sink_pin in sinks:
                    cell = instances[sink][0] if sink in instances else sink
                    if not CLAMP_CELL.match(cell):
                        failures.append(f"{tile}/{pin} net {bit} reaches {sink}/{sink_pin} ({cell}) without a clamp")
                        continue
                    other = "B" if sink_pin == "A" else "A"
                    enable = instances[sink][1][other][0]
                    enable_roots.add(root_of(enable))
                    clamped += 1
    if len(enable_roots) > 1:
        failures.append(f"clamps use {len(enable_roots)} different enables: {sorted(enable_roots)[:4]}")

    print(f"check_clamps: {len(tiles)} tiles, {clamped} clamped tile output bits, enable {sorted(enable_roots)}")
    for failure in failures[:40]:
        print(f"check_clamps: FAIL {failure}")
    if failures:
        print(f"check_clamps: FAIL {len(failures)} unclamped or badly clamped tile outputs")
        return 1
    print("check_clamps: PASS every net from a tile into the top passes a clamp")
    return 0


if __name__ == "__main__":
    sys.exit(main())
