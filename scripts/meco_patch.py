#!/usr/bin/env python3
"""Functional patch for a metal-only ECO

Compares the base's synthesised netlist with the netlist of the changed RTL,
module by module, and writes the gates and pin moves that turn the base's
function into the new one, in the spare cells' kinds, for flow/meco.tcl to
wire up. Yosys then proves the patched base equal to the new netlist.

What it maps:
- changes to the next state of registers that both netlists hold under the
  same instance name, and to the inputs of submodules and macros, inside a
  module with one instance whose path is the same in both;
- first by moving single gate pins of the base: to a constant (a tie cell),
  to a net that the base already has, or to an inversion or a two-input
  function of the pin's net and such a net (one or two spare gates), as
  long as every register and submodule input downstream then matches;
- then, for what is left, by the new gates between the nearest base nets of
  the same function and the changed register, mapped by ABC onto the kinds
  that every spare group holds: inverter, buffer, NAND2, NOR2, AOI21,
  OAI21, XOR2 and MUX2.

Nets are matched by simulation of both netlists on 65,536 random input
vectors, so a match is only a candidate, and the proof decides.

What it refuses, with the reason:
- a register, submodule or macro that only one netlist holds, a register
  whose kind changes, and a change on a clock, reset or enable pin, since
  the stage wires no spare flip-flop;
- a change that reaches a module's output port through logic alone;
- a module that only one netlist holds, that has several instances, or
  whose instance path changes.
It reads the synthesised netlists, not the routed one: a gate that the
base's repairs cloned or split between synthesis and routing is not seen,
and sign-off's equivalence check of the final netlist is what catches it.
"""

import argparse
import itertools
import json
import random
import re
import subprocess
import sys
from pathlib import Path

SPARE_KINDS = {
    "$_NOT_": ("inv", {"A": "A"}, "Y"),
    "$_BUF_": ("buf", {"A": "A"}, "X"),
    "$_NAND_": ("nand2", {"A": "A", "B": "B"}, "Y"),
    "$_NOR_": ("nor2", {"A": "A", "B": "B"}, "Y"),
    "$_AOI3_": ("aoi21", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_OAI3_": ("oai21", {"A": "A1", "B": "A2", "C": "B1"}, "Y"),
    "$_XOR_": ("xor2", {"A": "A", "B": "B"}, "X"),
    "$_MUX_": ("mux2", {"A": "A0", "B": "A1", "S": "S"}, "X"),
}
VECTORS = 1 << 16

# Bus bits carry a separator that no Verilog name holds
BIT = "\x01"


def shown(bit):
    return f"{bit.split(BIT)[0]}[{bit.split(BIT)[1]}]" if BIT in bit else bit


def say(message):
    print(f"meco_patch: {message}", flush=True)


def fail(message):
    print(f"meco_patch: FAIL {message}", flush=True)
    sys.exit(1)


# Liberty: pin directions and functions of every cell

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body, _ = block(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", body):
                pin_body, _ = block(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index
    raise ValueError("unbalanced braces in Liberty")


def liberty_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*+^&|()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        if peek() == "(":
            take()
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = or_expr()
    if position[0] != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Structural Verilog as Yosys writes it

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.text = ""

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}{BIT}{index}" for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}{BIT}{index}" for index in range(high, low + step, step)]
        return [name]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value[1:] if value[0].lower() != "s" else value[2:]
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise ValueError(f"unknown bits in constant {token}")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return [f"const{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


def parse_expression(tokens, index, module):
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index, module)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        return constant_bits(token), index + 1
    if token.isdigit():
        raise ValueError(f"unsized constant {token} in {module.name}")
    name = name_of(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        high = int(tokens[index + 1])
        if tokens[index + 2] == ":":
            low = int(tokens[index + 3])
            index += 5
        else:
            low = high
            index += 3
        return module.bits(name, (high, low)), index
    return module.bits(name), index


def parse_netlist(path):
    tokens = tokens_of(Path(path).read_text())
    modules = {}
    index = 0
    text = Path(path).read_text()
    spans = {match.group(1): match.span() for match in
             re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", text, flags=re.S | re.M)}
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(name_of(tokens[index + 1]))
        start, end = spans.get(tokens[index + 1], (0, 0))
        module.text = re.sub(r"\(\*.*?\*\)", "", text[start:end], flags=re.S)
        index += 2
        while tokens[index] != ";":
            if tokens[index] not in ("(", ")", ","):
                module.ports.append(name_of(tokens[index]))
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire", "reg"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = name_of(tokens[index])
                        if width:
                            module.widths[name] = width
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                    index += 1
                index += 1
            elif token == "assign":
                lhs, index = parse_expression(tokens, index + 1, module)
                rhs, index = parse_expression(tokens, index + 1, module)
                if len(lhs) != len(rhs):
                    raise ValueError(f"assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
                module.assigns += list(zip(lhs, rhs))
                index += 1
            else:
                cell_type = name_of(token)
                instance = name_of(tokens[index + 1])
                index += 2
                if tokens[index] != "(":
                    raise ValueError(f"unparsed item {cell_type} {instance} in {module.name}")
                index += 1
                connections = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = name_of(tokens[index + 1])
                        index += 3
                        if tokens[index] == ")":
                            connections[pin] = []
                        else:
                            connections[pin], index = parse_expression(tokens, index, module)
                        index += 1
                    else:
                        index += 1
                index += 2
                module.instances.append((cell_type, instance, connections))
        modules[module.name] = module
        index += 1
    return modules


def instance_paths(modules, top):
    paths = {}
    stack = [(top, "")]
    while stack:
        name, path = stack.pop()
        paths.setdefault(name, []).append(path)
        for cell_type, instance, _ in modules[name].instances:
            if cell_type in modules:
                stack.append((cell_type, f"{path}{instance}/"))
    return paths


# One module as a combinational graph between its leaves and endpoints

class Graph:
    def __init__(self, module, modules, cells):
        self.gates = []
        self.driver = {}
        self.sinks = {}
        self.leaves = {}
        self.endpoints = {}
        self.sequential = {}
        alias = {}
        for lhs, rhs in module.assigns:
            alias[lhs] = rhs

        def resolve(bit):
            seen = 0
            while bit in alias:
                bit = alias[bit]
                seen += 1
                if seen > 1000:
                    raise ValueError(f"assign loop at {bit} in {module.name}")
            return bit

        self.resolve = resolve
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.leaves[f"in:{bit}"] = bit
                    self.driver[bit] = ("leaf", f"in:{bit}")
                elif module.directions.get(port) == "output":
                    self.endpoints[f"out:{bit}"] = resolve(bit)
        for cell_type, instance, connections in module.instances:
            if cell_type in modules:
                directions = {port: modules[cell_type].directions.get(port) for port in connections}
                sequential = True
            elif cell_type in cells:
                directions = {pin: cells[cell_type]["pins"].get(pin, (None, None))[0] for pin in connections}
                sequential = cells[cell_type]["sequential"]
            else:
                raise ValueError(f"{instance} in {module.name}: {cell_type} has no Liberty or module")
            for pin, direction in directions.items():
                if direction not in ("input", "output"):
                    raise ValueError(f"{instance}/{pin} in {module.name}: direction {direction}")
            if sequential:
                self.sequential[instance] = (cell_type, connections)
                for pin, bits in connections.items():
                    for offset, bit in enumerate(bits):
                        label = pin if len(bits) == 1 and cell_type in cells else f"{pin}[{len(bits) - 1 - offset}]"
                        if directions[pin] == "output":
                            key = f"seq:{instance}:{label}"
                            self.leaves[key] = bit
                            self.driver[bit] = ("leaf", key)
                        else:
                            self.endpoints[f"seqin:{instance}:{label}"] = resolve(bit)
                            self.sinks.setdefault(resolve(bit), []).append((instance, label))
                continue
            outputs = [pin for pin, direction in directions.items() if direction == "output"]
            if len(outputs) != 1 or len(connections[outputs[0]]) != 1:
                raise ValueError(f"{instance} in {module.name}: {cell_type} needs one output bit")
            output = outputs[0]
            function = cells[cell_type]["pins"][output][1]
            if function is None:
                raise ValueError(f"{cell_type}/{output} has no function")
            inputs = {pin: resolve(bits[0]) for pin, bits in connections.items() if pin != output and bits}
            gate = {"type": cell_type, "name": instance, "output_pin": output, "output": connections[output][0],
                    "inputs": inputs, "tree": liberty_function(function)}
            self.gates.append(gate)
            self.driver[gate["output"]] = ("gate", gate)
            for pin, bit in inputs.items():
                self.sinks.setdefault(bit, []).append((instance, pin))

    def order(self):
        done = set(self.leaves.values()) | {"const0", "const1"}
        waiting = list(self.gates)
        ordered = []
        while waiting:
            left = []
            for gate in waiting:
                if all(bit in done or bit not in self.driver for bit in gate["inputs"].values()):
                    ordered.append(gate)
                    done.add(gate["output"])
                else:
                    left.append(gate)
            if len(left) == len(waiting):
                raise ValueError(f"combinational loop through {left[0]['name']}")
            waiting = left
        return ordered

    def simulate(self, leaf_values, mask):
        values = {"const0": 0, "const1": mask}
        for key, bit in self.leaves.items():
            values[bit] = leaf_values[key]
        for gate in self.order():
            pins = {}
            for pin, bit in gate["inputs"].items():
                if bit not in values:
                    raise ValueError(f"{gate['name']}/{pin}: net {bit} has no driver")
                pins[pin] = values[bit]
            values[gate["output"]] = evaluate(gate["tree"], pins, mask)
        return values


# Patch search

def database_pins(graph, bit, path):
    """Pins of the base's database at which a net of the base can be found"""
    pins = []
    kind, source = graph.driver.get(bit, (None, None))
    if kind == "gate":
        pins.append([path + source["name"], source["output_pin"]])
    elif kind == "leaf" and source.startswith("seq:"):
        _, instance, label = source.split(":", 2)
        if "[" not in label:
            pins.append([path + instance, label])
    for instance, pin in graph.sinks.get(bit, []):
        if "[" not in pin:
            pins.append([path + instance, pin])
    return pins


class Patch:
    """Spare gates, the base nets that they read, and the pins that move to them"""

    def __init__(self):
        self.inputs = []
        self.gates = []
        self.endpoints = []
        self.input_ids = {}
        self.counter = itertools.count()

    def base_net(self, graph, bit, path):
        if bit in ("const0", "const1"):
            return bit
        key = (path, bit)
        if key not in self.input_ids:
            pins = database_pins(graph, bit, path)
            if not pins:
                fail(f"base net {shown(bit)} in {path or 'the top'} has no pin to find it by")
            self.input_ids[key] = f"i{len(self.inputs)}"
            self.inputs.append({"id": self.input_ids[key], "base_net": shown(bit), "bit": bit, "path": path,
                                "pins": pins})
        return self.input_ids[key]

    def gate(self, kind, inputs):
        output = f"n{next(self.counter)}"
        pin_names = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"],
                     "aoi21": ["A1", "A2", "B1"], "oai21": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"]}[kind]
        output_pin = "X" if kind in ("buf", "xor2", "mux2") else "Y"
        self.gates.append({"id": f"g{len(self.gates)}", "kind": kind, "inputs": dict(zip(pin_names, inputs)),
                           "output_pin": output_pin, "output": output})
        return output

    def function(self, name, x, y):
        """Two-input function of nets x and y in spare gates"""
        if name == "or":
            return self.gate("inv", [self.gate("nor2", [x, y])])
        if name == "and":
            return self.gate("inv", [self.gate("nand2", [x, y])])
        if name == "and_not":
            return self.gate("nor2", [self.gate("inv", [x]), y])
        if name == "or_not":
            return self.gate("nand2", [self.gate("inv", [x]), y])
        if name == "xor":
            return self.gate("xor2", [x, y])
        if name == "xnor":
            return self.gate("inv", [self.gate("xor2", [x, y])])
        raise ValueError(name)

    def move(self, path, instance, pin, net, local):
        self.endpoints.append({"instance": path + instance, "pin": pin, "net": net, "local": local})


FUNCTIONS = {
    "or": (lambda x, y, mask: x | y, 2),
    "and": (lambda x, y, mask: x & y, 2),
    "and_not": (lambda x, y, mask: x & ~y & mask, 2),
    "or_not": (lambda x, y, mask: (x | ~y) & mask, 2),
    "xor": (lambda x, y, mask: x ^ y, 1),
    "xnor": (lambda x, y, mask: ~(x ^ y) & mask, 2),
}


def rectify(graph, new_graph, new_values, leaf_values, mask, name):
    """Cheapest rewiring of single gate pins that makes the base equal the new netlist"""
    fixes = []
    for _ in range(64):
        values = graph.simulate(leaf_values, mask)
        changed = [key for key, bit in graph.endpoints.items()
                   if values.get(bit, 0) != new_values.get(new_graph.endpoints[key], 0)]
        if not changed:
            return fixes, []
        order = {gate["name"]: index for index, gate in enumerate(graph.order())}
        by_output = {gate["output"]: gate for gate in graph.gates}
        readers = {}
        for gate in graph.gates:
            for pin, bit in gate["inputs"].items():
                readers.setdefault(bit, []).append(gate)
        endpoint_of = {}
        for key, bit in graph.endpoints.items():
            endpoint_of.setdefault(bit, []).append(key)

        # Candidate pins: every gate input in the changed endpoints' fan-in, and the endpoints
        cone = set()
        stack = [graph.endpoints[key] for key in changed]
        while stack:
            bit = stack.pop()
            gate = by_output.get(bit)
            if gate is None or gate["name"] in cone:
                continue
            cone.add(gate["name"])
            stack += list(gate["inputs"].values())
        candidates = [("endpoint", key) for key in changed]
        for gate in graph.gates:
            if gate["name"] in cone and gate["type"] != "fix":
                candidates += [("pin", (gate, pin)) for pin in gate["inputs"]]

        def fanout(gate):
            gates = set()
            nets = {gate["output"]}
            stack = [gate["output"]]
            while stack:
                bit = stack.pop()
                for reader in readers.get(bit, []):
                    if reader["name"] not in gates:
                        gates.add(reader["name"])
                        nets.add(reader["output"])
                        stack.append(reader["output"])
            ordered = sorted((by_output[bit] for bit in nets if bit in by_output and by_output[bit]["name"] in gates),
                             key=lambda item: order[item["name"]])
            return ordered, nets

        best = None
        for kind, candidate in candidates:
            if kind == "endpoint":
                key = candidate
                forbidden = set()
                required = new_values[new_graph.endpoints[key]]
                care = mask
                current = values[graph.endpoints[key]]
            else:
                gate, pin = candidate
                cone_gates, cone_nets = fanout(gate)
                keys = sorted({key for bit in cone_nets for key in endpoint_of.get(bit, [])})
                if not keys:
                    continue
                outcomes = []
                for forced in (0, mask):
                    local = dict(values)
                    pins = {p: local[b] for p, b in gate["inputs"].items()}
                    pins[pin] = forced
                    local[gate["output"]] = evaluate(gate["tree"], pins, mask)
                    for reader in cone_gates:
                        if reader is gate:
                            continue
                        reader_pins = {p: local[b] for p, b in reader["inputs"].items()}
                        local[reader["output"]] = evaluate(reader["tree"], reader_pins, mask)
                    ok = mask
                    for key in keys:
                        ok &= ~(local[graph.endpoints[key]] ^ new_values[new_graph.endpoints[key]]) & mask
                    outcomes.append(ok)
                ok0, ok1 = outcomes
                if (ok0 | ok1) != mask:
                    continue
                care = ok0 ^ ok1
                required = ok1
                forbidden = cone_nets
                current = values[gate["inputs"][pin]]
            cost, fix = None, None
            if (required & care) == 0:
                cost, fix = 0, ("const", "const0")
            elif (required & care) == care:
                cost, fix = 0, ("const", "const1")
            else:
                for bit, value in values.items():
                    if bit in forbidden or bit.startswith(("const", "fix")) or bit not in graph.driver:
                        continue
                    if ((value ^ required) & care) == 0:
                        cost, fix = 0, ("net", bit)
                        break
                if fix is None:
                    for bit, value in values.items():
                        if bit in forbidden or bit.startswith(("const", "fix")) or bit not in graph.driver:
                            continue
                        if ((~value ^ required) & care & mask) == 0:
                            cost, fix = 1, ("inv", bit)
                            break
                if fix is None and (best is None or best[0] > 1):
                    for function, (operation, gates) in FUNCTIONS.items():
                        if best is not None and best[0] <= gates:
                            continue
                        for bit, value in values.items():
                            if bit in forbidden or bit.startswith(("const", "fix")) or bit not in graph.driver:
                                continue
                            if ((operation(current, value, mask) ^ required) & care) == 0:
                                cost, fix = gates, (function, bit)
                                break
                        if fix is not None:
                            break
            if fix is not None and (best is None or cost < best[0]):
                best = (cost, kind, candidate, fix)
                if cost == 0:
                    break
        if best is None:
            return fixes, changed

        # Apply the fix to the base graph
        cost, kind, candidate, fix = best
        fixes.append((kind, candidate, fix, cost))
        if kind == "endpoint":
            say(f"{name}: {candidate} takes {fix[0]} {shown(fix[1])} ({cost} gates)")
            target_bit = f"fix{len(fixes)}"
        else:
            gate, pin = candidate
            say(f"{name}: {gate['name']}/{pin} ({gate['type']}) takes {fix[0]} {shown(fix[1])} in place of "
                f"{shown(gate['inputs'][pin])} ({cost} gates)")
            target_bit = f"fix{len(fixes)}"
        source, other = fix
        if source == "const":
            expression = ("const", 1 if other == "const1" else 0)
            inputs = {}
        elif source == "net":
            expression = ("pin", "Y")
            inputs = {"Y": other}
        elif source == "inv":
            expression = ("not", ("pin", "Y"))
            inputs = {"Y": other}
        else:
            expression = {"or": ("or", ("pin", "X"), ("pin", "Y")), "and": ("and", ("pin", "X"), ("pin", "Y")),
                          "and_not": ("and", ("pin", "X"), ("not", ("pin", "Y"))),
                          "or_not": ("or", ("pin", "X"), ("not", ("pin", "Y"))),
                          "xor": ("xor", ("pin", "X"), ("pin", "Y")),
                          "xnor": ("not", ("xor", ("pin", "X"), ("pin", "Y")))}[source]
            current_bit = graph.endpoints[candidate] if kind == "endpoint" else candidate[0]["inputs"][candidate[1]]
            inputs = {"X": current_bit, "Y": other}
        fix_gate = {"type": "fix", "name": target_bit, "output_pin": "Y", "output": target_bit, "inputs": inputs,
                    "tree": expression}
        graph.gates.append(fix_gate)
        graph.driver[target_bit] = ("gate", fix_gate)
        if kind == "endpoint":
            graph.endpoints[candidate] = target_bit
        else:
            candidate[0]["inputs"][candidate[1]] = target_bit
    fail(f"{name}: no fix after 64 rewirings")


def run_yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped, see {log}: {result.stderr.strip()[-400:]}")


def replace_cones(name, old_graph, new_graph, old_values, new_values, targets, mask, work, liberty, patch, path):
    """New gates between the nearest nets of the base with the same function and the endpoints"""
    by_value = {}
    for bit, value in old_values.items():
        if bit in old_graph.driver or bit in ("const0", "const1"):
            by_value.setdefault(value, bit)
    cuts = {}
    cone = []
    seen = set()

    def visit(bit):
        if bit in seen:
            return
        seen.add(bit)
        value = new_values[bit]
        kind, source = new_graph.driver.get(bit, (None, None))
        if kind == "leaf":
            cuts[bit] = (old_graph.leaves[source], False)
            return
        if value in by_value:
            cuts[bit] = (by_value[value], False)
            return
        if (~value & mask) in by_value:
            cuts[bit] = (by_value[~value & mask], True)
            return
        if kind != "gate":
            fail(f"{name}: net {shown(bit)} of the new netlist has no driver")
        for input_bit in source["inputs"].values():
            visit(input_bit)
        cone.append(source)

    for key in targets:
        visit(new_graph.endpoints[key])
    say(f"{name}: {len(cone)} new gates between {len(cuts)} nets of the base and {len(targets)} endpoints")

    # Map the cone onto the spare kinds with ABC
    cut_names = {bit: f"c{index}" for index, bit in enumerate(sorted(cuts))}
    target_names = {key: f"t{index}" for index, key in enumerate(targets)}

    def net_name(bit):
        if bit in cut_names:
            return cut_names[bit] if not cuts[bit][1] else f"{cut_names[bit]}_n"
        return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", bit)

    lines = ["module patch(" + ", ".join(list(cut_names.values()) + list(target_names.values())) + ");"]
    lines += [f"  input {cut};" for cut in cut_names.values()]
    lines += [f"  output {target};" for target in target_names.values()]
    lines += [f"  wire {cut_names[bit]}_n;\n  assign {cut_names[bit]}_n = ~{cut_names[bit]};"
              for bit, (_, inverted) in cuts.items() if inverted]
    lines += [f"  wire {wire};" for wire in sorted({net_name(gate["output"]) for gate in cone})]
    for index, gate in enumerate(cone):
        pins = [f".{pin}({net_name(bit)})" for pin, bit in gate["inputs"].items()]
        pins.append(f".{gate['output_pin']}({net_name(gate['output'])})")
        lines.append(f"  {gate['type']} g_{index} ({', '.join(pins)});")
    lines += [f"  assign {target} = {net_name(new_graph.endpoints[key])};" for key, target in target_names.items()]
    source = work / "cone.v"
    source.write_text("\n".join(lines) + "\nendmodule\n")
    mapped = work / "cone_mapped.v"
    run_yosys(f"read_liberty -ignore_miss_func {liberty}; read_verilog {source}; hierarchy -top patch; flatten; "
              f"opt -full; techmap; opt -full; abc -g NAND,NOR,AOI3,OAI3,XOR,MUX; opt_clean -purge; "
              f"write_verilog -noattr -noexpr {mapped}", work / "abc.log")
    module = parse_netlist(mapped)["patch"]
    alias = dict(module.assigns)
    nets = {cut_names[bit]: patch.base_net(old_graph, old_bit, path) for bit, (old_bit, _) in cuts.items()}
    internal = {}

    def patch_net(bit):
        for _ in range(1000):
            if bit not in alias:
                break
            bit = alias[bit]
        if bit in ("const0", "const1"):
            return bit
        if bit in nets:
            return nets[bit]
        if bit not in internal:
            internal[bit] = None
        return internal[bit]

    # Create gates in dependency order, so that each input exists
    pending = list(module.instances)
    while pending:
        left = []
        for cell_type, instance, connections in pending:
            if cell_type not in SPARE_KINDS:
                fail(f"ABC gave {cell_type}, which no spare group holds")
            kind, pin_map, _ = SPARE_KINDS[cell_type]
            order = [pin for pin in ("A", "B", "C", "S") if pin in connections]
            inputs = [patch_net(connections[pin][0]) for pin in order]
            if any(net is None for net in inputs):
                left.append((cell_type, instance, connections))
                continue
            kit_order = [pin_map[pin] for pin in order]
            gate_pins = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"],
                         "aoi21": ["A1", "A2", "B1"], "oai21": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"]}[kind]
            by_pin = dict(zip(kit_order, inputs))
            output = patch.gate(kind, [by_pin[pin] for pin in gate_pins])
            bit = connections["Y"][0]
            internal[bit] = output
        if len(left) == len(pending):
            fail(f"{name}: the mapped patch has a loop")
        pending = left
    for key, target in target_names.items():
        _, instance, pin = key.split(":", 2)
        net = patch_net(target)
        if net is None:
            fail(f"{name}: the mapped patch leaves {key} undriven")
        patch.move(path, instance, pin, net, ("seqin", instance, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true", help="spoil the patch, which the proof must refuse")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = liberty_cells(args.liberty)
    say(f"{len(cells)} cells from {len(args.liberty)} Liberty files")
    base = parse_netlist(args.base)
    new = parse_netlist(args.new)
    say(f"base {args.base}: {len(base)} modules; new {args.new}: {len(new)} modules")

    # Find the changed modules
    if set(base) != set(new):
        fail(f"modules differ: only in base {sorted(set(base) - set(new))}, only in new {sorted(set(new) - set(base))}")
    base_paths = instance_paths(base, args.top)
    if base_paths != instance_paths(new, args.top):
        fail("the module hierarchy differs")
    changed = [name for name in sorted(base) if base[name].text != new[name].text]
    say(f"{len(changed)} modules differ in text: {', '.join(changed) if changed else 'none'}")

    rng = random.Random(args.seed)
    mask = (1 << VECTORS) - 1
    patch = Patch()
    summary = []
    for name in changed:
        if base[name].ports != new[name].ports or base[name].directions != new[name].directions:
            fail(f"{name}: ports differ")
        if len(base_paths[name]) != 1:
            fail(f"{name}: {len(base_paths[name])} instances; the stage patches a module with one instance")
        path = base_paths[name][0]
        old_graph = Graph(base[name], base, cells)
        new_graph = Graph(new[name], new, cells)
        for instance, (cell_type, connections) in new_graph.sequential.items():
            if instance not in old_graph.sequential:
                fail(f"{name}: {instance} ({cell_type}) is new; the stage maps no new register")
            if old_graph.sequential[instance][0] != cell_type:
                fail(f"{name}: {instance} changes from {old_graph.sequential[instance][0]} to {cell_type}")
        for instance in old_graph.sequential:
            if instance not in new_graph.sequential:
                fail(f"{name}: {instance} is removed; the stage maps no removed register")
        if set(old_graph.leaves) != set(new_graph.leaves) or set(old_graph.endpoints) != set(new_graph.endpoints):
            fail(f"{name}: leaves or endpoints differ")

        # Simulate both on the same random leaves
        leaf_values = {key: rng.getrandbits(VECTORS) for key in old_graph.leaves}
        old_values = old_graph.simulate(leaf_values, mask)
        new_values = new_graph.simulate(leaf_values, mask)
        targets = [key for key, bit in sorted(new_graph.endpoints.items())
                   if new_values.get(bit, 0) != old_values.get(old_graph.endpoints[key], 0)]
        say(f"{name}: {len(old_graph.gates)} base gates, {len(new_graph.gates)} new gates, "
            f"{len(old_graph.endpoints)} endpoints, {len(targets)} changed: {', '.join(targets) if targets else 'none'}")
        if not targets:
            continue
        for key in targets:
            if key.startswith("out:"):
                fail(f"{name}: {key} changes through logic alone; the stage maps changes ahead of registers, "
                     "submodules and macros")
            _, instance, pin = key.split(":", 2)
            cell_type = new_graph.sequential[instance][0]
            if cell_type in cells and pin != "D":
                fail(f"{name}: {key} is a clock, reset or enable pin of {cell_type}; the stage maps data inputs only")

        # Rewire single pins where that is enough, and replace the rest
        gates_before = len(patch.gates)
        fixes, remaining = rectify(old_graph, new_graph, new_values, leaf_values, mask, name)
        for kind, candidate, fix, cost in fixes:
            source, other = fix
            if kind == "endpoint":
                _, instance, pin = candidate.split(":", 2)
                local = ("seqin", instance, pin)
            else:
                gate, pin = candidate
                instance = gate["name"]
                local = ("gate", instance, pin)
            if source == "const":
                net = other
            elif source == "net":
                net = patch.base_net(old_graph, other, path)
            elif source == "inv":
                net = patch.gate("inv", [patch.base_net(old_graph, other, path)])
            else:
                fix_gate = old_graph.driver[gate["inputs"][pin] if kind == "pin" else old_graph.endpoints[candidate]][1]
                current_bit = fix_gate["inputs"]["X"]
                net = patch.function(source, patch.base_net(old_graph, current_bit, path),
                                     patch.base_net(old_graph, other, path))
            patch.move(path, instance, pin, net, local)
        if remaining:
            replace_cones(name, old_graph, new_graph, old_values, new_values, remaining, mask, work,
                          args.liberty[0], patch, path)
        summary.append({"module": name, "path": path, "targets": targets, "rewired_pins": len(fixes),
                        "replaced_endpoints": len(remaining), "spare_gates": len(patch.gates) - gates_before})
        say(f"{name}: {len(fixes)} pins rewired, {len(remaining)} endpoints replaced, "
            f"{len(patch.gates) - gates_before} spare gates")

        # Prove the patched base equal to the new netlist
        if args.wrong and patch.endpoints:
            entry = patch.endpoints[-1]
            entry["net"] = "const0" if entry["net"] != "const0" else "const1"
            say(f"{name}: wrong patch on purpose, {entry['instance']}/{entry['pin']} takes {entry['net']}")
        prove(name, base[name], new[name], base, new, cells, patch, path, work, args.liberty[0])

    kinds = {}
    for gate in patch.gates:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    result = {"modules": summary, "inputs": patch.inputs, "gates": patch.gates, "endpoints": patch.endpoints}
    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")
    say(f"wrote {args.output}: {len(patch.gates)} spare gates "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'}), "
        f"{len(patch.inputs)} base nets read, {len(patch.endpoints)} pins rewired")
    print("meco_patch: PASS", flush=True)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def reference(bit):
    if bit.startswith("const"):
        return f"1'b{bit[-1]}"
    if BIT in bit:
        name, index = bit.split(BIT)
        return f"{escape(name)}[{index}]"
    return escape(bit)


KIT_CELLS = {"inv": "sg13g2_inv_2", "buf": "sg13g2_buf_2", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
             "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1"}


def combinational_text(module, modules, cells, label, moved=None, extra=()):
    """The module with its registers, submodules and macros cut into ports, and moved pins rewired"""
    moved = moved or {}
    port_names = set(module.ports)

    def local(bit):
        if bit.startswith("const"):
            return reference(bit)
        base_name = bit.split(BIT)[0]
        if base_name in port_names:
            return reference(bit)
        return reference(f"{label}_{bit}")

    lines = []
    ports = []
    declared = set()
    for port in module.ports:
        width = module.widths.get(port)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {module.directions[port]} {declaration}{escape(port)};")
        ports.append(escape(port))
        declared.add(port)
    for wire, width in module.widths.items():
        if wire not in declared:
            lines.append(f"  wire [{width[0]}:{width[1]}] {escape(label + '_' + wire)};")
            declared.add(wire)
    scalars = set()
    bits = [bit for _, _, connections in module.instances for pins in connections.values() for bit in pins]
    bits += [bit for pair in module.assigns for bit in pair]
    for bit in bits:
        if not bit.startswith("const") and BIT not in bit and bit not in declared:
            scalars.add(bit)
    lines += [f"  wire {local(bit)};" for bit in sorted(scalars)]
    lines += [f"  assign {local(lhs)} = {local(rhs)};" for lhs, rhs in module.assigns]
    for cell_type, instance, connections in module.instances:
        sequential = cell_type in modules or cells[cell_type]["sequential"]
        if not sequential:
            pins = []
            for pin, bits in connections.items():
                if bits:
                    wire = moved.get(("gate", instance, pin))
                    pins.append(f".{pin}({wire if wire else local(bits[0])})")
            lines.append(f"  {cell_type} {escape(label + '_cell_' + instance)} ({', '.join(pins)});")
            continue
        directions = {pin: (modules[cell_type].directions.get(pin) if cell_type in modules
                            else cells[cell_type]["pins"][pin][0]) for pin in connections}
        for pin, pin_bits in connections.items():
            for offset, bit in enumerate(pin_bits):
                label_pin = pin if len(pin_bits) == 1 and cell_type in cells else f"{pin}[{len(pin_bits) - 1 - offset}]"
                if directions[pin] == "output":
                    port = escape(f"q|{instance}|{label_pin}")
                    lines.append(f"  input {port};")
                    lines.append(f"  assign {local(bit)} = {port};")
                else:
                    port = escape(f"d|{instance}|{label_pin}")
                    wire = moved.get(("seqin", instance, label_pin))
                    lines.append(f"  output {port};")
                    lines.append(f"  assign {port} = {wire if wire else local(bit)};")
                ports.append(port)
    lines += [line.replace("@", label + "_") for line in extra]
    return f"module {label}({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


def base_reference(bit, module):
    """A base net as combinational_text names it, with @ for the module's prefix"""
    if bit.startswith("const") or bit.split(BIT)[0] in module.ports:
        return reference(bit)
    return reference("@" + bit)


def prove(name, old_module, new_module, base, new, cells, patch, path, work, stdcell_liberty):
    """Apply the patch to the base module in text and prove it equal to the new one"""
    stem = work / re.sub(r"[^A-Za-z0-9_]", "_", name)
    inputs = [entry for entry in patch.inputs if entry["path"] == path]
    endpoints = [entry for entry in patch.endpoints if entry["instance"].startswith(path) and
                 entry["instance"][len(path):].count("/") == 0]

    def wire(net):
        return f"1'b{net[-1]}" if net.startswith("const") else f"p_{net}"

    lines = [f"  wire p_{entry['id']};" for entry in inputs]
    lines += [f"  assign p_{entry['id']} = {base_reference(entry['bit'], old_module)};" for entry in inputs]
    lines += [f"  wire p_{gate['output']};" for gate in patch.gates]
    for index, gate in enumerate(patch.gates):
        pins = [f".{pin}({wire(net)})" for pin, net in gate["inputs"].items()]
        pins.append(f".{gate['output_pin']}(p_{gate['output']})")
        lines.append(f"  {KIT_CELLS[gate['kind']]} gate_patch_{index} ({', '.join(pins)});")
    moved = {tuple(entry["local"]): wire(entry["net"]) for entry in endpoints}
    Path(f"{stem}_gold.v").write_text(combinational_text(new_module, new, cells, "gold"))
    Path(f"{stem}_gate.v").write_text(combinational_text(old_module, base, cells, "gate", moved, lines))
    log = Path(f"{stem}_proof.log")
    run_yosys(f"read_liberty -ignore_miss_func {stdcell_liberty}; read_verilog {stem}_gold.v {stem}_gate.v; "
              f"hierarchy -check; flatten; opt_clean; "
              f"equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status -assert", log)
    say(f"{name}: the patched base equals the new netlist at every output and every register and submodule "
        f"input (yosys equiv_simple, {log})")


if __name__ == "__main__":
    main()
