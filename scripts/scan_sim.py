#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist

import argparse
import gzip
import hashlib
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TESTBENCH = REPO / "tb" / "scan" / "scan_shift_tb.sv"
KIT_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
VT_OF_TAG = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
HELD_HIGH = ("scan_en", "test_mode")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# shortest run of matching bits that counts as the pattern
MIN_WINDOW = 256


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_sim: {text}", flush=True)


# Liberty function expressions
# Precedence follows the Liberty reference: ' and ! first, then ^, then & * and space, then + and |.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot parse Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"unexpected '{token}' in Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise CheckError(f"trailing '{peek()}' in Liberty function '{text}'")
    return node


def function_verilog(node):
    kind = node[0]
    if kind == "pin":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{function_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_verilog(node[1])} {operator} {function_verilog(node[2])})"


def function_value(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - function_value(node[1], values)
    left = function_value(node[1], values)
    right = function_value(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def unateness(node, pin):
    # +1 positive unate in pin, -1 negative, 0 binate or independent
    others = sorted(function_pins(node) - {pin})
    rises = falls = False
    for combination in range(1 << len(others)):
        values = {name: (combination >> bit) & 1 for bit, name in enumerate(others)}
        low = function_value(node, {**values, pin: 0})
        high = function_value(node, {**values, pin: 1})
        rises |= high > low
        falls |= high < low
    if rises and not falls:
        return 1
    if falls and not rises:
        return -1
    return 0


# Liberty cells
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.attributes = {}
        self.state = None
        self.gate = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def clock_pins(self):
        if self.gate:
            return {self.gate["clock"]}
        if self.state:
            return function_pins(self.state["clock"])
        return set()


def read_liberty(names):
    # Read only the cells named, from the typical-corner Liberty of their Vt
    cells = {}
    by_vt = defaultdict(set)
    for name in names:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            by_vt[VT_OF_TAG[match.group(1)]].add(name)
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    for vt, wanted in sorted(by_vt.items()):
        for group in KIT_GROUPS:
            files = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not files:
                raise CheckError(f"no {group} {vt} TT Liberty in {folder}")
            opener = gzip.open if files[0].suffix == ".gz" else open
            with opener(files[0], "rt") as handle:
                cells.update(parse_liberty_cells(handle, wanted))
    return cells


def parse_liberty_cells(lines, wanted):
    cells = {}
    depth = 0
    cell = None
    group = None
    group_depth = 0
    for line in lines:
        stripped = line.strip()
        if depth == 1:
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and match.group(1) in wanted:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
        elif cell is not None and depth == 2:
            group = None
            match = re.match(r"(pin|ff|latch)\s*\(([^)]*)\)\s*\{", stripped)
            if match:
                group = {"kind": match.group(1), "names": [name.strip(' "') for name in match.group(2).split(",")]}
                group_depth = depth + 1
                if group["kind"] in ("ff", "latch"):
                    cell.state = group
            match = re.match(r"(clock_gating_integrated_cell)\s*:\s*\"?(\w+)\"?", stripped)
            if match:
                cell.attributes[match.group(1)] = match.group(2)
        elif cell is not None and group is not None and depth == group_depth:
            match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
            if match:
                group[match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if cell is not None and group is not None and depth < group_depth:
            if group["kind"] == "pin":
                cell_pin(cell, group)
            group = None
        if depth <= 1:
            cell = None
    for cell in cells.values():
        finish_cell(cell)
    return cells


def cell_pin(cell, group):
    name = group["names"][0]
    direction = group.get("direction")
    if direction not in ("input", "output"):
        return
    cell.pins[name] = direction
    for flag in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
        if group.get(flag) == "true":
            cell.attributes.setdefault("gate_pins", {})[flag] = name
    if direction == "output" and "function" in group:
        cell.functions[name] = parse_function(group["function"])


def finish_cell(cell):
    kind = cell.attributes.get("clock_gating_integrated_cell")
    if kind:
        if kind != "latch_posedge_precontrol":
            raise CheckError(f"{cell.name}: clock gate type {kind} has no model")
        pins = cell.attributes.get("gate_pins", {})
        cell.gate = {
            "clock": pins["clock_gate_clock_pin"],
            "enable": pins["clock_gate_enable_pin"],
            "test": pins["clock_gate_test_pin"],
            "out": pins["clock_gate_out_pin"],
        }
        return
    if cell.state is None:
        return
    state = cell.state
    for attribute in ("clear", "preset"):
        if attribute in state:
            raise CheckError(f"{cell.name}: {state['kind']} with {attribute} has no model")
    if state["kind"] == "ff":
        state["clock"] = parse_function(state["clocked_on"])
        state["next"] = parse_function(state["next_state"])
    else:
        state["clock"] = parse_function(state["enable"])
        state["next"] = parse_function(state["data_in"])


# Cell models
def cell_model(cell):
    ports = ", ".join(cell.outputs() + cell.inputs())
    lines = [f"module {cell.name} ({ports});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]
    if cell.gate:
        gate = cell.gate
        lines += [
            "  reg enable_latched;",
            f"  always_latch if (!{gate['clock']}) enable_latched = {gate['enable']} | {gate['test']};",
            f"  assign {gate['out']} = {gate['clock']} & enable_latched;",
        ]
    elif cell.state:
        state = cell.state
        first, second = state["names"]
        lines.append(f"  reg {first};")
        lines.append(f"  wire {second} = ~{first};")
        if state["kind"] == "ff":
            clock = state["clock"]
            edge = "posedge" if clock[0] == "pin" else "negedge"
            clock_pin = clock[1] if clock[0] == "pin" else clock[1][1]
            lines.append(f"  always @({edge} {clock_pin}) {first} <= {function_verilog(state['next'])};")
        else:
            lines.append(f"  always_latch if ({function_verilog(state['clock'])}) {first} = {function_verilog(state['next'])};")
    for pin, node in cell.functions.items():
        lines.append(f"  assign {pin} = {function_verilog(node)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Structural netlist
NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)",
    re.S,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def netlist_tokens(text):
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped:
            name = escaped[1:]
            tokens.append(name if SIMPLE_NAME.match(name) else escaped)
        elif word:
            tokens.append(word)
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", int(number)))
        elif symbol:
            tokens.append(symbol)
    return tokens


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, name):
        # bits of a port, index 0 first
        return list(reversed(self.bits(name)))


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"constant {text} has x or z bits")
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


def read_netlist(path):
    say(f"reading {path}")
    tokens = netlist_tokens(Path(path).read_text())
    modules = {}
    index = 0

    def expect(symbol):
        nonlocal index
        if tokens[index] != symbol:
            raise CheckError(f"{path}: expected '{symbol}' but found '{tokens[index]}'")
        index += 1

    def read_range():
        nonlocal index
        if tokens[index] != "[":
            return None
        high, low = tokens[index + 1][1], tokens[index + 3][1]
        index += 5
        return high, low

    def read_expression(module):
        # bits of an expression, most significant first
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = []
            while True:
                bits += read_expression(module)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return bits
        if isinstance(token, tuple) and token[0] == "const":
            index += 1
            return constant_bits(token[1])
        if not isinstance(token, str):
            raise CheckError(f"{path}: unexpected {token} in an expression")
        index += 1
        if tokens[index] == "[":
            high = tokens[index + 1][1]
            if tokens[index + 2] == ":":
                low = tokens[index + 3][1]
                index += 5
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            index += 3
            return [f"{token}[{high}]"]
        return module.bits(token)

    while index < len(tokens):
        if tokens[index] != "module":
            raise CheckError(f"{path}: expected a module but found '{tokens[index]}'")
        module = Module(tokens[index + 1], path)
        index += 2
        expect("(")
        while tokens[index] != ")":
            if tokens[index] != ",":
                module.port_order.append(tokens[index])
            index += 1
        index += 1
        expect(";")
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                span = read_range()
                while True:
                    name = tokens[index]
                    index += 1
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                index += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = tokens[index + 1]
                index += 2
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = tokens[index]
                    index += 1
                    expect("(")
                    pins[pin] = [] if tokens[index] == ")" else read_expression(module)
                    expect(")")
                index += 1
                expect(";")
                module.instances.append(Instance(cell, name, pins))
        index += 1
        modules[module.name] = module
    say(f"{path}: {', '.join(f'{name} ({len(module.instances)} instances)' for name, module in modules.items())}")
    return modules


# Design of one level
class Design:
    def __init__(self, top, netlists, models):
        self.modules = {}
        for path in netlists:
            for name, module in read_netlist(path).items():
                if name in self.modules:
                    raise CheckError(f"module {name} is defined in {self.modules[name].source} and {path}")
                self.modules[name] = module
        if top not in self.modules:
            raise CheckError(f"module {top} is not in {', '.join(map(str, netlists))}")
        self.top = top
        self.macros = {}
        for path in models:
            for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M):
                self.macros[name] = path

        # cells under the top
        used = set()
        pending = [top]
        self.used_modules = []
        while pending:
            module = self.modules[pending.pop()]
            if module.name in self.used_modules:
                continue
            self.used_modules.append(module.name)
            for instance in module.instances:
                if instance.cell in self.modules:
                    pending.append(instance.cell)
                else:
                    used.add(instance.cell)
        self.cells = read_liberty(used - set(self.macros))
        self.physical = set()
        for name in sorted(used - set(self.cells) - set(self.macros)):
            connected = [
                instance for module in self.used_modules for instance in self.modules[module].instances
                if instance.cell == name and any(instance.pins.values())
            ]
            if connected:
                raise CheckError(f"no Liberty or model for cell {name} (instance {connected[0].name})")
            self.physical.add(name)
        say(f"{len(self.cells)} cell types from Liberty, {len(self.physical)} physical-only, "
            f"{len(used & set(self.macros))} macro models")

        self.connectivity = {name: self.connect(self.modules[name]) for name in self.used_modules}
        self.clock_memo = {}
        self.chain_memo = {}

    def pin_direction(self, instance, pin):
        if instance.cell in self.cells:
            return self.cells[instance.cell].pins.get(pin)
        if instance.cell in self.modules:
            return self.modules[instance.cell].ports.get(pin)
        return None

    def pin_bits(self, instance, pin):
        # pin bits paired with their nets, a sub-module's named by its port range
        nets = instance.pins[pin]
        if instance.cell in self.modules:
            port = self.modules[instance.cell].bits(pin)
            if len(port) != len(nets):
                raise CheckError(f"{instance.name}.{pin}: {len(nets)} nets on a {len(port)}-bit port")
            return list(zip(port, nets))
        return [(pin, net) for net in nets]

    def connect(self, module):
        loads = defaultdict(list)
        for position, instance in enumerate(module.instances):
            for pin in instance.pins:
                if self.pin_direction(instance, pin) == "output":
                    continue
                for bit, net in self.pin_bits(instance, pin):
                    loads[net].append((position, bit))
        for left, right in module.assigns:
            loads[right].append(("assign", left))
        outputs = defaultdict(list)
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    outputs[bit].append(bit)
        return {"loads": loads, "outputs": outputs, "pins": self.pin_nets(module)}

    def pin_nets(self, module):
        nets = []
        for instance in module.instances:
            bits = {}
            for pin in instance.pins:
                for bit, net in self.pin_bits(instance, pin):
                    bits[bit] = net
            nets.append(bits)
        return nets

    def buffer_polarity(self, cell):
        # inversion of a one-input, one-output cell, None for any other cell
        if cell is None or cell.state or cell.gate or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        node = cell.functions.get(cell.outputs()[0])
        if node is None or function_pins(node) != {cell.inputs()[0]}:
            return None
        return 0 if function_value(node, {cell.inputs()[0]: 1}) else 1

    def fanout(self, module, net):
        # loads of a net, through buffers, inverters and assigns
        links = self.connectivity[module.name]
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in links["outputs"].get(current, []):
                found.append(("port", bit, None, inverted))
            for position, pin in links["loads"].get(current, []):
                if position == "assign":
                    pending.append((pin, inverted))
                    continue
                instance = module.instances[position]
                polarity = self.buffer_polarity(self.cells.get(instance.cell))
                if polarity is not None:
                    output = self.cells[instance.cell].outputs()[0]
                    following = links["pins"][position].get(output)
                    if following:
                        pending.append((following, inverted ^ polarity))
                    continue
                found.append(("pin", position, pin, inverted))
        return found

    # clock ports, through buffers, clock gates and sub-modules
    def clock_ports(self, module_name):
        if module_name in self.clock_memo:
            return self.clock_memo[module_name]
        module = self.modules[module_name]
        links = self.connectivity[module_name]
        clocks = []
        for port, direction in module.ports.items():
            if direction != "input" or port in module.ranges:
                continue
            pending = [port]
            seen = set()
            reached = False
            while pending and not reached:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                for kind, position, pin, _ in self.fanout(module, net):
                    if kind != "pin":
                        continue
                    instance = module.instances[position]
                    cell = self.cells.get(instance.cell)
                    if cell and cell.gate and pin == cell.gate["clock"]:
                        following = links["pins"][position].get(cell.gate["out"])
                        if following:
                            pending.append(following)
                    elif cell and pin in cell.clock_pins():
                        reached = True
                    elif instance.cell in self.modules and pin in self.clock_ports(instance.cell):
                        reached = True
            if reached:
                clocks.append(port)
        self.clock_memo[module_name] = clocks
        return clocks

    # chains, traced forward from each scan input bit
    def scan_pin(self, instance, pin):
        cell = self.cells.get(instance.cell)
        if cell and cell.state and cell.state["kind"] == "ff" and pin == "SI" and "SE" in cell.pins:
            return "flop"
        if cell and cell.state and cell.state["kind"] == "latch" and pin in function_pins(cell.state["next"]):
            return "latch"
        if instance.cell in self.modules and pin.startswith(f"{SCAN_IN}["):
            return "module"
        return None

    def stage_polarity(self, cell, pin):
        # inversion from a scan flop's SI or a latch's D to its output, with SE high
        state = cell.state
        output = cell.outputs()[0]
        values = {}
        results = []
        for value in (0, 1):
            inputs = {name: 0 for name in cell.inputs()}
            inputs.update({pin: value, "SE": 1})
            stored = function_value(state["next"], inputs)
            values[state["names"][0]] = stored
            values[state["names"][1]] = 1 - stored
            results.append(function_value(cell.functions[output], {**inputs, **values}))
        if results == [0, 1]:
            return 0
        if results == [1, 0]:
            return 1
        raise CheckError(f"{cell.name}: output does not follow {pin} in shift")

    def trace(self, module_name, index):
        key = (module_name, index)
        if key in self.chain_memo:
            return self.chain_memo[key]
        module = self.modules[module_name]
        links = self.connectivity[module_name]
        net = module.port_bits(SCAN_IN)[index]
        chain = {"module": module_name, "index": index, "flops": 0, "latches": [], "inverted": 0, "segments": [],
                 "members": [], "end": None, "error": None}
        own = 0
        visited = set()
        while True:
            fanout = self.fanout(module, net)
            stages = []
            others = []
            for kind, position, pin, inverted in fanout:
                if kind == "port":
                    if position.startswith(f"{SCAN_OUT}["):
                        stages.append(("end", position, None, inverted))
                    continue
                instance = module.instances[position]
                role = self.scan_pin(instance, pin)
                if role:
                    stages.append((role, position, pin, inverted))
                else:
                    others.append((position, pin, inverted))
            if not stages and len(others) == 1:
                # pass a lone gate on the path, such as a clamp
                position, pin, inverted = others[0]
                instance = module.instances[position]
                cell = self.cells.get(instance.cell)
                if cell and not cell.state and not cell.gate and len(cell.outputs()) == 1:
                    sense = unateness(cell.functions[cell.outputs()[0]], pin)
                    following = links["pins"][position].get(cell.outputs()[0])
                    if sense and following:
                        chain["inverted"] ^= inverted ^ (sense < 0)
                        net = following
                        continue
            if len(stages) != 1:
                where = f"net {net} in {module_name}"
                if not stages:
                    chain["error"] = f"chain stops at {where}, which reaches no scan input"
                else:
                    names = [module.instances[stage[1]].name if stage[0] != "end" else stage[1] for stage in stages]
                    chain["error"] = f"chain forks at {where} into {', '.join(names[:4])}"
                break
            role, position, pin, inverted = stages[0]
            chain["inverted"] ^= inverted
            if role == "end":
                chain["end"] = int(re.search(r"\[(\d+)\]$", position).group(1))
                break
            if (position, pin) in visited:
                chain["error"] = f"chain loops at {module.instances[position].name}"
                break
            visited.add((position, pin))
            instance = module.instances[position]
            if role == "module":
                inner = self.trace(instance.cell, int(re.search(r"\[(\d+)\]$", pin).group(1)))
                if own:
                    chain["segments"].append(("own", own))
                    own = 0
                chain["segments"].append((instance.name, inner))
                if inner["error"] or inner["end"] is None:
                    chain["error"] = f"{instance.name}: {inner['error']}"
                    break
                chain["flops"] += inner["flops"]
                chain["latches"] += [f"{instance.name}/{latch}" for latch in inner["latches"]]
                chain["inverted"] ^= inner["inverted"]
                net = links["pins"][position].get(f"{SCAN_OUT}[{inner['end']}]")
            else:
                cell = self.cells[instance.cell]
                chain["inverted"] ^= self.stage_polarity(cell, pin)
                chain["members"].append(position)
                if role == "flop":
                    chain["flops"] += 1
                    own += 1
                else:
                    chain["latches"].append(instance.name)
                net = links["pins"][position].get(cell.outputs()[0])
            if not net:
                chain["error"] = f"{instance.name} drives nothing"
                break
        if own:
            chain["segments"].append(("own", own))
        self.chain_memo[key] = chain
        return chain

    def scan_flop_positions(self, module):
        positions = set()
        for position, instance in enumerate(module.instances):
            cell = self.cells.get(instance.cell)
            if cell and cell.state and cell.state["kind"] == "ff" and "SI" in cell.pins:
                positions.add(position)
        return positions

    def check_chains(self, module_name):
        # every chain of a module, and every scan flop of it on exactly one chain
        module = self.modules[module_name]
        if module.ports.get(SCAN_IN) != "input" or module.ports.get(SCAN_OUT) != "output":
            raise CheckError(f"{module_name} has no {SCAN_IN} input or no {SCAN_OUT} output")
        width = len(module.port_bits(SCAN_IN))
        if len(module.port_bits(SCAN_OUT)) != width:
            raise CheckError(f"{module_name}: {width} {SCAN_IN} bits but {len(module.port_bits(SCAN_OUT))} {SCAN_OUT} bits")
        chains = [self.trace(module_name, index) for index in range(width)]
        problems = []
        covered = defaultdict(int)
        entered = defaultdict(int)
        for index, chain in enumerate(chains):
            if chain["error"]:
                problems.append(f"{module_name} chain {index}: {chain['error']}")
            elif chain["end"] != index:
                problems.append(f"{module_name} chain {index}: enters at {SCAN_IN}[{index}] but leaves at {SCAN_OUT}[{chain['end']}]")
            for position in chain["members"]:
                covered[position] += 1
            for segment, _ in chain["segments"]:
                if segment != "own":
                    entered[segment] += 1
        flops = self.scan_flop_positions(module)
        missing = [module.instances[position].name for position in sorted(flops) if not covered[position]]
        if missing:
            problems.append(f"{module_name}: {len(missing)} of {len(flops)} scan flops are on no chain (first {missing[0]})")
        shared = [module.instances[position].name for position, count in covered.items() if count > 1]
        if shared:
            problems.append(f"{module_name}: {len(shared)} scan flops are on two chains (first {shared[0]})")
        for instance in module.instances:
            if instance.cell in self.modules:
                inner_width = len(self.modules[instance.cell].port_bits(SCAN_IN))
                if entered[instance.name] != inner_width:
                    problems.append(f"{module_name}: {entered[instance.name]} of the {inner_width} chains of {instance.name} are on a chain")
        return chains, problems


# Simulation
def write_harness(design, path):
    module = design.modules[design.top]
    clocks = design.clock_ports(design.top)
    noise = 0
    bindings = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if direction == "output":
            bindings.append(f".{port} ({port if port == SCAN_OUT else ''})")
        elif port in clocks:
            bindings.append(f".{port} (shift_clk)")
        elif port in HELD_HIGH:
            bindings.append(f".{port} ({width}'b{'1' * width})")
        elif port == SCAN_IN:
            bindings.append(f".{port} ({port})")
        else:
            bindings.append(f".{port} (noise[{noise + width - 1}:{noise}])")
            noise += width
    for port in HELD_HIGH:
        if port not in module.ports:
            raise CheckError(f"{design.top} has no {port} port")
    width = len(module.port_bits(SCAN_IN))
    for port in (SCAN_IN, SCAN_OUT):
        if module.ranges.get(port) != (width - 1, 0):
            raise CheckError(f"{port} of {design.top} is not declared [{width - 1}:0]")
    noise_width = max(noise, 1)
    text = [
        "// Scan harness of one netlist",
        "",
        "module scan_dut (",
        "  input  logic shift_clk,",
        f"  input  logic [{width - 1}:0] {SCAN_IN},",
        f"  input  logic [{noise_width - 1}:0] noise,",
        f"  output logic [{width - 1}:0] {SCAN_OUT}",
        ");",
        "",
        f"  {design.top} u_design (",
        "    " + ",\n    ".join(bindings),
        "  );",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(text))
    return width, noise_width


def write_models(design, path):
    text = ["// Cell models from the kit's Liberty functions", ""]
    for name in sorted(design.cells):
        text.append(cell_model(design.cells[name]))
    for name in sorted(design.physical):
        text.append(f"module {name} ();\nendmodule\n")
    path.write_text("\n".join(text))


def run_step(name, command, log):
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    say(f"{name}: {seconds:.1f} s, largest process so far {peak:.0f} MB, log {log}")
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise CheckError(f"{name} failed with status {result.returncode}")


def simulate(design, args, cycles, width, noise_width):
    out = Path(args.out)
    sources = [str(out / "cells.v")] + [str(Path(path).resolve()) for path in args.netlist]
    sources += [str(Path(path).resolve()) for path in args.model] + [str(out / "harness.sv"), str(TESTBENCH)]
    defines = [f"SCAN_WIDTH={width}", f"NOISE_WIDTH={noise_width}", f"SHIFT_CYCLES={cycles}"]
    plusargs = [f"+stimulus={out / 'stimulus.txt'}", f"+response={out / 'response.txt'}"]
    if args.simulator == "verilator":
        build = out / "obj"
        command = [
            "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb",
            "-j", str(args.jobs), "--threads", "1", "--x-assign", "unique", "--x-initial", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
            "--Mdir", str(build), "-o", "scan_shift_tb", "-CFLAGS", args.optimize,
        ] + [f"-D{define}" for define in defines]

        # build each block once, however often it is placed
        blocks = design.used_modules[1:]
        if blocks:
            config = out / "blocks.vlt"
            config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
            command += ["--hierarchical", str(config)]
        command += sources
        run_step("verilator build", command, out / "build.log")
        run_step("simulation", [str(build / "scan_shift_tb"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"] + plusargs,
                 out / "sim.log")
    elif args.simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", str(out / "scan_shift_tb.vvp"), "-s", "scan_shift_tb"]
        command += [f"-D{define}" for define in defines] + sources
        run_step("icarus build", command, out / "build.log")
        run_step("simulation", ["vvp", "-n", str(out / "scan_shift_tb.vvp")] + plusargs, out / "sim.log")
    else:
        raise CheckError(f"unknown simulator {args.simulator}")
    if "SHIFT DONE" not in (out / "sim.log").read_text():
        raise CheckError(f"the simulation did not finish, see {out / 'sim.log'}")


def measure(sent, seen):
    # every delay and polarity at which the sent stream shows at the output
    cycles = len(sent)
    true = "".join(map(str, sent))
    inverse = true.translate(str.maketrans("01", "10"))
    matches = []
    for delay in range(cycles - MIN_WINDOW + 1):
        tail = seen[delay:]
        if tail == true[:cycles - delay]:
            matches.append((delay, 0))
        if tail == inverse[:cycles - delay]:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the level's first, then its blocks")
    parser.add_argument("--model", action="append", default=[], help="behavioral model of a macro")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", default="verilator", choices=("verilator", "icarus"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="parallel build jobs")
    parser.add_argument("--optimize", default="-O0", help="C++ optimization of the Verilator build")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    verdicts = []
    problems = []
    error = None
    try:
        for path in args.netlist + args.model + [str(TESTBENCH)]:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")

        # copy the netlists first, so that a flow run rewriting one cannot mix two versions into this run
        copies = []
        (out / "inputs").mkdir(exist_ok=True)
        for number, path in enumerate(args.netlist):
            copy = out / "inputs" / f"{number}_{Path(path).name}"
            shutil.copyfile(path, copy)
            say(f"{path}: md5 {hashlib.md5(copy.read_bytes()).hexdigest()}")
            copies.append(str(copy))
        args.netlist = copies

        # read the level and trace its chains
        design = Design(args.top, args.netlist, args.model)
        chains, problems = design.check_chains(args.top)
        for name in design.used_modules[1:]:
            problems += design.check_chains(name)[1]
        for problem in problems:
            say(f"netlist: {problem}")
        clocks = design.clock_ports(args.top)
        say(f"{args.top}: {len(chains)} chains from {SCAN_IN}/{SCAN_OUT}, clocks in shift: {', '.join(clocks) or 'none'}")
        if not clocks:
            raise CheckError(f"{args.top} has no clock port")

        # load a random stream into every chain, longer than the longest chain
        longest = max([chain["flops"] for chain in chains] + [MIN_WINDOW])
        cycles = 2 * longest + 2 * MIN_WINDOW
        generator = random.Random(args.seed)
        streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
        with open(out / "stimulus.txt", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
        say(f"{cycles} shift cycles of a random stream per chain, seed {args.seed}")

        # build and run
        write_models(design, out / "cells.v")
        width, noise_width = write_harness(design, out / "harness.sv")
        simulate(design, args, cycles, width, noise_width)

        # compare each chain's output with its own stream
        lines = (out / "response.txt").read_text().split()
        if len(lines) != cycles or any(len(line) != width for line in lines):
            raise CheckError(f"response has {len(lines)} lines, expected {cycles} of {width} bits")
        for index, chain in enumerate(chains):
            seen = "".join(line[width - 1 - index] for line in lines)
            verdicts.append(report_chain(args.top, index, chain, streams[index], seen))
    except CheckError as failure:
        error = str(failure)
        say(f"error: {error}")

    say(f"total {time.monotonic() - start:.1f} s")
    passed = error is None and verdicts and all(verdicts) and not problems
    summary = error or f"{sum(verdicts)} of {len(verdicts)} chains pass, {len(problems)} netlist problems"
    print(f"SCAN SIM {'PASS' if passed else 'FAIL'} {args.top}: {summary}", flush=True)
    return 0 if passed else 1


def report_chain(top, index, chain, sent, seen):
    # one line per chain, true if the chain passes
    matches = measure(sent, seen)
    expected = chain["flops"]
    notes = []
    if chain["error"]:
        notes.append(chain["error"])
    elif chain["end"] != index:
        notes.append(f"leaves at {SCAN_OUT}[{chain['end']}]")
    if len(matches) != 1:
        notes.append("pattern not found at the output" if not matches else f"{len(matches)} delays match")
        unknown = sum(1 for value in seen if value not in "01")
        if unknown:
            notes.append(f"{unknown} of {len(seen)} output cycles are X or Z")
        length = "none"
    else:
        delay, inverted = matches[0]
        length = str(delay)

        # A lockup latch is open while the clock is low, so it passes its bit within the cycle and adds no shift cycle.
        if delay != expected:
            notes.append(f"{delay} shift cycles but {expected} scan flops on the chain")
        if inverted != chain["inverted"]:
            notes.append(f"output {'inverted' if inverted else 'true'}, the netlist predicts the opposite")
    segments = ", ".join(
        f"own {inner}" if segment == "own" else f"{segment} chain {inner['index']}" for segment, inner in chain["segments"]
    )
    print(f"{top} chain {index:2d} length {length:>5} flops {expected:5d} lockup latches {len(chain['latches'])} "
          f"{'inverted' if chain['inverted'] else 'true'} [{segments}] {'FAIL' if notes else 'PASS'}"
          + (f" ({'; '.join(notes)})" if notes else ""), flush=True)
    return not notes


if __name__ == "__main__":
    sys.exit(main())
