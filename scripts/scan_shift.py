#!/usr/bin/python3
# Scan shift simulation

import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2"
WORK = ROOT / "build/scan-sim"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"

CHAINS = {"rch_bank": 4, "rch_top": 16}
WRONG_ORDER = os.environ.get("SCAN_SIM_WRONG") == "order"
FLOP_PREFIX = "sg13g2_sdf"
SPARE_PREFIX = "spare_"
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIX = "sg13g2_inv_"

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class ScanError(Exception):
    pass


def log(message):
    print(f"scan_shift: {message}", flush=True)


# Netlist reading

def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise ScanError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise ScanError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise ScanError(f"{self.path}: expected {value!r}, found {token[1]!r} near token {self.position}")
        self.position += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def bit_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                self.take()

    def declaration(self, module):
        kind = self.take()
        bits = None
        if self.peek()[1] == "[":
            bits = self.bit_range()
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return ("concat", [inner] * count)
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        if kind == "constant":
            self.take()
            return ("constant", value)
        if kind == "number":
            self.take()
            return ("constant", value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                first = int(self.take())
                if self.peek()[1] == ":":
                    self.take()
                    second = int(self.take())
                    self.take("]")
                    return ("slice", value, first, second)
                self.take("]")
                return ("bit", value, first)
            return ("name", value)
        if value in (")", ","):
            return ("empty",)
        raise ScanError(f"{self.path}: unexpected {value!r} in a connection")

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(path):
    log(f"reading {path}")
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# Connectivity

def expand(expression, ranges):
    """Return the bit nets of an expression, most significant first."""
    kind = expression[0]
    if kind == "name":
        name = expression[1]
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if kind == "constant":
        return constant_bits(expression[1])
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expand(part, ranges))
        return bits
    return []


def constant_bits(text):
    """Split a sized constant into one-bit constants, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        return [f"'{text}"]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def pin_bits(pin, module):
    if module is None or pin not in module.ranges:
        return [pin]
    msb, lsb = module.ranges[pin]
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, module, submodules):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(expand(left, module.ranges), expand(right, module.ranges)):
                self.join(a, b)
        self.cells = {}
        self.pins = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            connected = {}
            for pin, expression in pins.items():
                bits = expand(expression, module.ranges)
                names = pin_bits(pin, submodules.get(cell))
                if not bits:
                    continue
                if len(names) != len(bits):
                    if cell in submodules:
                        raise ScanError(f"{name}: pin {pin} has {len(bits)} nets for {len(names)} bits")
                    names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for pin_name, net in zip(names, bits):
                    net = self.find(net)
                    connected[pin_name] = net
                    self.loads.setdefault(net, []).append((name, pin_name))
            self.pins[name] = connected
        self.port_nets = {}
        for port, direction in module.directions.items():
            for bit in pin_bits(port, module):
                self.port_nets.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("'"):
                a, b = b, a
            self.alias[b] = a

    def net(self, inst, pin):
        return self.pins[inst].get(pin)

    def flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith(FLOP_PREFIX)]


def follow(netlist, net, inverted, bank_cell, seen_buffers):
    """Collect the chain ends reachable from a net through buffers and inverters."""
    ends = []
    if net.startswith("'"):
        return ends
    for direction, port in netlist.port_nets.get(net, []):
        if direction == "output" and port.startswith("scan_out["):
            ends.append(("port", port, inverted))
    for inst, pin in netlist.loads.get(net, []):
        cell = netlist.cells[inst]
        if cell.startswith(FLOP_PREFIX) and pin == "SCD":
            ends.append(("flop", inst, inverted))
        elif cell == bank_cell and pin.startswith("scan_in["):
            ends.append(("bank", (inst, pin), inverted))
        elif pin == "A" and (cell.startswith(BUFFER_PREFIXES) or cell.startswith(INVERTER_PREFIX)):
            if inst in seen_buffers:
                continue
            seen_buffers.add(inst)
            output = "Y" if cell.startswith(INVERTER_PREFIX) else "X"
            next_net = netlist.net(inst, output)
            if next_net:
                flipped = inverted ^ cell.startswith(INVERTER_PREFIX)
                ends.extend(follow(netlist, next_net, flipped, bank_cell, seen_buffers))
    return ends


def trace_chain(netlist, chain, bank_chains, used):
    """Walk one chain from its scan_in port to a scan_out port."""
    start = netlist.find(f"scan_in[{chain}]")
    net = start
    inverted = False
    flops = 0
    own = 0
    banks = []
    while True:
        ends = follow(netlist, net, inverted, "rch_bank", set())
        if not ends:
            raise ScanError(f"chain {chain} stops after {flops} flops at net {net}, which reaches no scan cell or scan_out port")
        if len(ends) > 1:
            names = ", ".join(str(end[1]) for end in ends[:4])
            raise ScanError(f"chain {chain} forks after {flops} flops at net {net}: {names}")
        kind, target, inverted = ends[0]
        if kind == "port":
            return {"length": flops, "own": own, "inverted": inverted, "end": target, "banks": banks}
        if kind == "flop":
            if target in used:
                raise ScanError(f"chain {chain} reaches {target}, already on chain {used[target]}")
            used[target] = chain
            flops += 1
            own += 1
            net = netlist.net(target, "Q")
            if net is None:
                net = netlist.net(target, "Q_N")
                inverted = not inverted
            if net is None:
                raise ScanError(f"chain {chain} ends at {target}, whose output is unconnected")
            continue
        inst, pin = target
        if own:
            raise ScanError(f"chain {chain} enters {inst} after {own} flops of its own, not straight from scan_in[{chain}]")
        if WRONG_ORDER:
            raise ScanError(f"chain {chain} enters {inst} straight from scan_in[{chain}], where the wrong order wants the top's flops first")
        bank_chain = int(pin[len("scan_in["):-1])
        if bank_chains is None:
            raise ScanError(f"chain {chain} enters {inst} but no bank netlist was read")
        inner = bank_chains[bank_chain]
        flops += inner["length"]
        inverted ^= inner["inverted"]
        banks.append((inst, bank_chain))
        if (inst, bank_chain) in used:
            raise ScanError(f"chain {chain} enters {inst} chain {bank_chain}, already on chain {used[(inst, bank_chain)]}")
        used[(inst, bank_chain)] = chain
        net = netlist.net(inst, inner["end"])
        if net is None:
            raise ScanError(f"chain {chain}: {inst} pin {inner['end']} is unconnected")


def trace_level(netlist, level, bank_chains):
    chains = []
    used = {}
    for chain in range(CHAINS[level]):
        found = trace_chain(netlist, chain, bank_chains, used)
        expected_end = f"scan_out[{chain}]"
        if found["end"] != expected_end:
            raise ScanError(f"chain {chain} reaches {found['end']}, not {expected_end}")
        if level == "rch_top":
            expected_bank = [(f"u_bank{chain // 4}", chain % 4)]
            if found["banks"] != expected_bank:
                raise ScanError(f"chain {chain} passes {found['banks']}, not {expected_bank}")
        if found["length"] == 0:
            raise ScanError(f"chain {chain} holds no flop")
        chains.append(found)

    # Hold every scan flop to a chain, except the spare flops, which the
    # flow leaves off the chains with their inputs tied
    spares = [flop for flop in netlist.flops() if flop.startswith(SPARE_PREFIX)]
    loose = [flop for flop in netlist.flops() if flop not in used and not flop.startswith(SPARE_PREFIX)]
    if loose:
        raise ScanError(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    chained = sum(1 for flop in spares if flop in used)
    log(f"{level}: {len(spares) - chained} spare flops skipped, on no chain; {chained} spare flops on chains")
    return chains


# Netlists from databases

WRITE_NETLIST = """read_db {odb}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
    foreach master [$library getMasters] {{
        if {{[regexp {{^sg13g2_(fill|decap)_}} [$master getName]]}} {{
            lappend physical [$master getName]
        }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def netlist_from_odb(odb, name):
    netlist = WORK / f"{name}.v"
    script = WORK / f"{name}_write.tcl"
    script.write_text(WRITE_NETLIST.format(odb=odb, netlist=netlist))
    netlist.unlink(missing_ok=True)
    log(f"writing {netlist} from {odb}")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)], WORK / f"{name}_write.log")
    if not netlist.exists():
        raise ScanError(f"openroad wrote no {netlist}")
    return netlist


def run(command, log_path, timeout=600, echo=False):
    """Run a tool into its log, printing the log as it grows when asked."""
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} is not installed")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as output:
        for line in process.stdout:
            output.write(line)
            if echo:
                print(line, end="", flush=True)
    process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if process.returncode != 0:
        if not echo:
            print("\n".join(Path(log_path).read_text().splitlines()[-15:]))
        raise ScanError(f"{command[0]} exited with {process.returncode}, see {log_path}")
    return time.time() - started


def resolve(path, name):
    path = Path(path)
    if not path.is_absolute():
        path = ROOT / path
    if not path.exists():
        raise ScanError(f"{path} does not exist")
    if path.suffix == ".odb":
        return netlist_from_odb(path, name)
    return path


# Simulation

# Build the cell models from the kit's Liberty file rather than taking its
# Verilog models. Those switch Q through UDPs in the clock's own time step, so
# a flop behind a deeper clock buffer chain takes its neighbour's new value and
# a bit is lost. The Liberty models update on nonblocking assignments.
# read_liberty leaves out the clock gate, whose model is in tb/cells.
def cell_models():
    liberty = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.exists():
        raise ScanError(f"{liberty} is missing")
    models = WORK / "sg13g2_stdcell_liberty.v"
    log(f"writing cell models from {liberty.name}")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        WORK / "cell_models.log")
    return models


def simulate(level, netlist_path, bank_path, chains):
    memories = PDK / "sg13g2_sram/verilog"
    models = [
        cell_models(),
        ROOT / "tb/cells/sg13g2_slgcp_1.v",
        memories / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        memories / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        memories / "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    ]
    for model in models:
        if not model.exists():
            raise ScanError(f"model {model} is missing")

    # Write the expected length and polarity of each chain
    expected = WORK / f"{level}_chains.txt"
    wrong = os.environ.get("SCAN_SIM_WRONG") == "1"
    with open(expected, "w") as output:
        for chain, found in enumerate(chains):
            length = found["length"] + (1 if wrong and chain == 0 else 0)
            output.write(f"{chain} {length} {int(found['inverted'])}\n")
    if wrong:
        log("SCAN_SIM_WRONG=1: expecting chain 0 one flop longer than traced")

    # Compile with the cell models and the kit's memory models (FUNCTIONAL view)
    sources = [ROOT / "tb/rch_scan_tb.sv", netlist_path]
    if bank_path:
        sources.append(bank_path)
    if level == "rch_top":
        sources.append(ROOT / "views/rch_conv.v")
    binary = WORK / f"{level}.vvp"
    defines = ["-DFUNCTIONAL"]
    if level == "rch_top":
        defines.append("-DSCAN_TOP")
    compile_command = ["iverilog", "-g2012", "-s", "rch_scan_tb", *defines, "-o", str(binary),
                       *map(str, sources), *map(str, models)]
    log(f"compiling {level} in Icarus")
    seconds = run(compile_command, WORK / f"{level}_compile.log")
    log(f"compiled in {seconds:.0f} s")

    # Shift and read the verdict
    log("shifting")
    sim_log = WORK / f"{level}_sim.log"
    seconds = run(["vvp", "-n", str(binary), f"+chains={expected}"], sim_log, timeout=900, echo=True)
    summary = None
    for line in sim_log.read_text().splitlines():
        if line.startswith("scan shift:"):
            summary = line
    log(f"simulated in {seconds:.0f} s")
    match = summary and re.fullmatch(r"scan shift: (\d+) passed, (\d+) failed", summary)
    if not match:
        raise ScanError(f"no summary line in {sim_log}")
    passed, failed = int(match.group(1)), int(match.group(2))
    if failed or passed != len(chains):
        raise ScanError(f"{failed} of {len(chains)} chains failed")


def main():
    level = os.environ.get("LEVEL", "rch_bank")
    if level not in CHAINS:
        raise ScanError(f"LEVEL must be rch_bank or rch_top, not {level}")
    WORK.mkdir(parents=True, exist_ok=True)
    netlist_path = resolve(os.environ.get("NETLIST", RESULTS / level / "base/6_final.v"), level)
    bank_path = None
    if level == "rch_top":
        bank_path = resolve(os.environ.get("BANK_NETLIST", RESULTS / "rch_bank/base/6_final.v"), "rch_bank")

    # Trace the bank's chains first, since each top chain runs through one
    bank = None
    bank_chains = None
    submodules = {}
    if bank_path:
        bank_modules = read_modules(bank_path)
        if "rch_bank" not in bank_modules:
            raise ScanError(f"{bank_path} has no module rch_bank")
        submodules["rch_bank"] = bank_modules["rch_bank"]
        bank = Netlist(bank_modules["rch_bank"], {})
        bank_chains = trace_level(bank, "rch_bank", None)
        for chain, found in enumerate(bank_chains):
            log(f"bank chain {chain}: {found['length']} flops")

    # Trace the level's chains
    modules = read_modules(netlist_path)
    if level not in modules:
        raise ScanError(f"{netlist_path} has no module {level}")
    if level == "rch_top" and "rch_bank" in modules:
        raise ScanError(f"{netlist_path} defines rch_bank itself, which would clash with {bank_path}")
    netlist = Netlist(modules[level], submodules)
    chains = trace_level(netlist, level, bank_chains)
    for chain, found in enumerate(chains):
        parts = [f"{found['own']} own"]
        parts.extend(f"{inst} chain {bank_chain}" for inst, bank_chain in found["banks"])
        if found["inverted"]:
            parts.append("inverted")
        log(f"chain {chain:2d}: {found['length']} flops ({', '.join(parts)})")
    log(f"{len(chains)} chains, {sum(found['length'] for found in chains)} flops")

    simulate(level, netlist_path, bank_path, chains)
    log(f"{level} PASS")


if __name__ == "__main__":
    try:
        main()
    except ScanError as error:
        log(f"FAIL: {error}")
        sys.exit(1)
