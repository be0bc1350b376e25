#!/usr/bin/python3
"""Four-state reset simulation of rch_top in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "reset-sim"
FLOW_RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2"
TOP_NETLIST = FLOW_RESULTS / "rch_top" / "base" / "6_final.v"
BANK_NETLIST = FLOW_RESULTS / "rch_bank" / "base" / "6_final.v"
TIME_LIMIT = 120
DEADLINE = time.monotonic() + TIME_LIMIT

# The specification's minimum reset length, in rising edges of clk_core
RESET_EDGES = 4
CHECK_CYCLES = 400

# Controls that must be 0 or 1 in every sampled cycle after the release.
# Every SRAM's A_MEN, A_WEN and A_REN and every clock gate's GATE are added
# from the netlist's hierarchy, so that a new instance is never left out.
TOP_CONTROLS = ["pkt_in_ready", "pkt_out_valid", "tlm_epoch"]
CONVERTER_CONTROLS = ["dac_data"]
BANK_CONTROLS = [
    "rst_n",
    "bcast_valid",
    "bcast_first",
    "bcast_last",
    "rep_wr_en",
    "ctl_dwell_start",
    "ctl_dwell_first",
    "ctl_dwell_last",
    "res_sel",
    "res_busy",
]
SRAM_PINS = ["A_MEN", "A_WEN", "A_REN"]
GATE_PINS = ["GATE"]

# Outputs without a reset value in the specification, reported only
TOP_DATA = ["pkt_out_data", "tlm_phase", "scan_out"]

# Ten SRAMs: two sample stores, and a replica and an energy store in each bank
SRAM_COUNT = 10

KEYWORDS = {"module", "else", "if", "case", "casez", "casex", "begin", "end", "assign",
            "always", "initial", "function", "task", "for", "while", "repeat", "wait"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                      re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;#]", re.MULTILINE)


def fail(message):
    print(f"RESET SIM FAIL: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def run(step, command, log):
    print(f"Running {step} (log in {log.relative_to(ROOT)})")
    start = time.monotonic()
    timeout = max(1, DEADLINE - start)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=log.parent, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{step} ran past the run's limit of {TIME_LIMIT} s")
    except OSError as error:
        fail(f"{step} could not start: {error}")
    print(f"  {step} took {time.monotonic() - start:.1f} s")
    if result.returncode != 0:
        print("".join(log.read_text(errors="replace").splitlines(True)[-15:]), end="")
        fail(f"{step} exited with {result.returncode}")


def need_tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} is not on PATH")
    return path


def check_icarus():
    need_tool("vvp")
    version = subprocess.run([need_tool("iverilog"), "-V"], capture_output=True, text=True).stdout
    found = re.search(r"Icarus Verilog version (\d+)", version)
    if found is None or int(found.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[:1]}")
    print(f"Using {version.splitlines()[0]}")


def parse_modules(paths):
    """Map each module defined in the files to its list of (cell type, instance name)."""
    modules = {}
    for path in paths:
        text = path.read_text(errors="replace")
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            instances = []
            for match in INSTANCE.finditer(body):
                cell, instance = match.group(1), match.group(2)
                if cell in KEYWORDS or instance in KEYWORDS:
                    continue
                instances.append((cell, instance))
            if name in modules:
                fail(f"module {name.lstrip(chr(92))} is defined twice (again in {path})")
            modules[name] = instances
    return modules


def walk(modules, module, prefix, found):
    """Collect the hierarchical path of every SRAM and clock gate below a module."""
    for cell, instance in modules.get(module, []):
        path = prefix + [instance]
        if cell.startswith("RM_IHPSG13_"):
            found.append(("sram", path))
        elif cell.startswith("sg13g2_slgcp"):
            found.append(("gate", path))
        elif cell in modules:
            walk(modules, cell, path, found)


def reference(path, pin):
    """Icarus hierarchical reference, with a space after every escaped name."""
    parts = ["dut"] + [part + " " if part.startswith("\\") else part for part in path]
    return ".".join(parts + [pin])


def label(path, pin):
    return "/".join([part.lstrip("\\") for part in path] + [pin])


def bank_instances(modules):
    names = [instance for cell, instance in modules.get("rch_top", []) if re.fullmatch(r"\\?rch_bank(\$\S*)?", cell)]
    if len(names) != 4:
        fail(f"expected 4 bank instances in rch_top, found {len(names)}")
    return names


def converter_instance(modules):
    names = [instance for cell, instance in modules.get("rch_top", []) if cell == "rch_conv"]
    if len(names) != 1:
        fail(f"expected one rch_conv instance in rch_top, found {len(names)}")
    return names[0]


def write_probes(modules, probes_file):
    controls = [(name, f"dut.{name}") for name in TOP_CONTROLS]
    converter = converter_instance(modules)
    controls += [(label([converter], pin), reference([converter], pin)) for pin in CONVERTER_CONTROLS]
    for bank in bank_instances(modules):
        controls += [(label([bank], pin), reference([bank], pin)) for pin in BANK_CONTROLS]

    # Find the SRAMs and clock gates through the hierarchy
    found = []
    walk(modules, "rch_top", [], found)
    srams = [path for kind, path in found if kind == "sram"]
    gates = [path for kind, path in found if kind == "gate"]
    if len(srams) != SRAM_COUNT:
        fail(f"found {len(srams)} SRAM instances below rch_top, expected {SRAM_COUNT}")
    if not gates:
        fail("found no clock gate below rch_top")
    print(f"Probing {len(srams)} SRAMs and {len(gates)} clock gates")
    for path in srams:
        controls += [(label(path, pin), reference(path, pin)) for pin in SRAM_PINS]
    for path in gates:
        controls += [(label(path, pin), reference(path, pin)) for pin in GATE_PINS]
    data = [(name, f"dut.{name}") for name in TOP_DATA]

    # Write the flags and the names for the testbench
    lines = [
        "// Reset simulation probes",
        "",
        f"`define CONTROL_COUNT {len(controls)}",
        f"`define DATA_COUNT {len(data)}",
        "",
        "wire [`CONTROL_COUNT-1:0] control_unknown;",
        "wire [`DATA_COUNT-1:0] data_unknown;",
        "",
    ]
    for index, (name, path) in enumerate(controls):
        lines.append(f"assign control_unknown[{index}] = ((^({path})) === 1'bx);")
    for index, (name, path) in enumerate(data):
        lines.append(f"assign data_unknown[{index}] = ((^({path})) === 1'bx);")
    for function, items in (("control_name", controls), ("data_name", data)):
        lines += ["", f"function [8*96:1] {function};", "  input integer index;", "  begin",
                  "    case (index)"]
        lines += [f"      {index}: {function} = \"{name}\";" for index, (name, path) in enumerate(items)]
        lines += [f"      default: {function} = \"?\";", "    endcase", "  end", "endfunction"]
    probes_file.write_text("\n".join(lines) + "\n")
    return [name for name, path in controls], [name for name, path in data]


def convert_rtl(sram_models, netlist, bank_netlist=None):
    """Turn the SystemVerilog into plain Verilog with Yosys, keeping unknowns."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"] if name.endswith(".sv")]
    for name in sources:
        if not Path(name).is_file():
            fail(f"missing source {name}")
    blackboxes = [str(path) for path in sram_models] + [str(ROOT / "tb/cells/sg13g2_slgcp_1.v"),
                                                        str(ROOT / "views/rch_conv.v")]

    # Take the bank's ports from its netlist when the bank comes in as gates
    if bank_netlist is not None:
        sources = [name for name in sources if Path(name).name != "rch_bank.sv"]
        blackboxes.append(str(bank_netlist))

    # Keep the hierarchy for the probes; no setundef and no init values, so unreset registers stay X
    script = netlist.parent / "convert.ys"
    script.write_text("\n".join([
        "read_verilog -DFUNCTIONAL -lib " + " ".join(blackboxes),
        "read_slang --top rch_top --keep-hierarchy " + " ".join(sources),
        "hierarchy -check -top rch_top",
        "proc -norom",
        "bwmuxmap",
        "opt_clean",
        "check -assert",
        f"write_verilog -noattr {netlist}",
    ]) + "\n")
    need_tool("yosys")
    run("Yosys conversion", ["yosys", "-q", "-l", str(netlist.parent / "yosys.log"), "-s", str(script)],
        netlist.parent / "yosys.stdout.log")
    if not netlist.is_file():
        fail("Yosys wrote no netlist")

    # Refuse internal cells that Icarus has no model for
    text = netlist.read_text()
    internal = re.findall(r"^\s*(\\\$\w+)\s", text, re.MULTILINE)
    if internal:
        fail(f"{netlist.name} keeps Yosys cells {sorted(set(internal))}")

    # Refuse a netlist that gives any register a start value. The frontend turns
    # constant case tables into ROMs filled by initial blocks, which are allowed.
    if re.search(r"^\s*reg\b[^;]*=", text, re.MULTILINE):
        fail(f"{netlist.name} declares a register with a start value")
    blocks = re.findall(r"^\s*initial\s+begin\n(.*?)^\s*end\n", text, re.MULTILINE | re.DOTALL)
    if len(blocks) != len(re.findall(r"^\s*initial\b", text, re.MULTILINE)):
        fail(f"{netlist.name} has an initial block that could not be read")
    for block in blocks:
        for line in block.splitlines():
            if not re.match(r"\s*\\\$auto\$proc_rom\S*\s*\[\d+\]\s*=\s*[\d']+h[0-9a-fA-F]+;$", line):
                fail(f"{netlist.name} sets a start value: {line.strip()}")
    print(f"  no start values in {netlist.name} ({len(blocks)} constant tables)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["rtl", "bank", "gate"], default=os.environ.get("RESET_SIM_LEVEL", "rtl"))
    parser.add_argument("--wrong", action="store_true", default=os.environ.get("RESET_SIM_WRONG", "0") == "1",
                        help="never assert rst_n, which must fail")
    parser.add_argument("--reset-edges", type=int, default=int(os.environ.get("RESET_SIM_EDGES", RESET_EDGES)))
    parser.add_argument("--cycles", type=int, default=CHECK_CYCLES)
    arguments = parser.parse_args()
    if arguments.reset_edges < 1 or arguments.cycles < 1:
        fail("the reset length and the cycle count must be at least 1")

    sys.stdout.reconfigure(line_buffering=True)

    # Keep each level and mode in its own folder, so that runs can go side by side
    work = BUILD / (arguments.level + ("-wrong" if arguments.wrong else ""))
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    check_icarus()
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cell_dir = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram_models = [sram_dir / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram_dir / "RM_IHPSG13_1P_256x16_c2_bm_bist.v"]
    sram_core = sram_dir / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for path in sram_models + [sram_core]:
        if not path.is_file():
            fail(f"missing kit model {path}")

    # Choose the design files for the level
    cells = [cell_dir / "sg13g2_udp.v", cell_dir / "sg13g2_stdcell.v"]
    if arguments.level == "rtl":
        netlist = work / "rch_top_rtl.v"
        convert_rtl(sram_models, netlist)
        design = [netlist, ROOT / "tb/cells/sg13g2_slgcp_1.v"]
    else:
        for path in cells:
            if not path.is_file():
                fail(f"missing kit model {path}")
        bank_netlist = Path(os.environ.get("RESET_SIM_BANK_NETLIST", BANK_NETLIST)).absolute()
        top_netlist = Path(os.environ.get("RESET_SIM_TOP_NETLIST", TOP_NETLIST)).absolute()
        netlists = [bank_netlist] if arguments.level == "bank" else [top_netlist, bank_netlist]
        missing = [str(path) for path in netlists if not path.is_file()]
        if missing:
            fail("missing netlist " + ", ".join(missing))
        if arguments.level == "bank":
            netlist = work / "rch_top_rtl_bank_gates.v"
            convert_rtl(sram_models, netlist, bank_netlist)
            design = [netlist, bank_netlist] + cells
        else:
            design = [top_netlist, bank_netlist] + cells
    print(f"Level {arguments.level}: " + ", ".join(str(path) for path in design))

    # Generate the probe list from the design's hierarchy
    modules = parse_modules([path for path in design if path.parent != cell_dir])
    if "rch_top" not in modules:
        fail("no module rch_top in the design files")
    controls, data = write_probes(modules, work / "rch_reset_probes.vh")
    print(f"Checking {len(controls)} controls; reporting {', '.join(data)}")

    # Compile; the kit's SRAM models are read in place in their functional view
    binary = work / "rch_reset_tb.vvp"
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", "rch_reset_tb", "-I", str(work), "-o", str(binary)]
    # The kit's cells feed their logic from the delayed nets of their timing
    # checks, which Icarus drives only with specify blocks enabled
    if arguments.level != "rtl":
        command.append("-gspecify")
    command += [str(path) for path in design + sram_models + [sram_core]]
    command += [str(ROOT / "tb/rch_conv_unknown.v"), str(ROOT / "tb/rch_reset_tb.v")]
    run("Icarus compile", command, work / "iverilog.log")

    # Simulate, killing vvp if it runs past the time left
    plusargs = [f"+reset_edges={arguments.reset_edges}", f"+check_cycles={arguments.cycles}"]
    if arguments.wrong:
        plusargs.append("+no_reset")
        print(f"Simulating without a reset, then {arguments.cycles} cycles; this run must fail")
    else:
        print(f"Simulating: rst_n low for {arguments.reset_edges} rising edges, then {arguments.cycles} cycles")
    log = work / "vvp.log"
    remaining = max(1, DEADLINE - time.monotonic())
    process = subprocess.Popen(["vvp", "-n", str(binary)] + plusargs, cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(remaining, process.kill)
    watchdog.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        if line.startswith("RESET_SIM") and not line.startswith("RESET_SIM control"):
            print("  " + line.rstrip())
    process.wait()
    timed_out = not watchdog.is_alive()
    watchdog.cancel()
    log.write_text("".join(lines))
    if timed_out:
        fail(f"simulation ran past the run's limit of {TIME_LIMIT} s")
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode} (log in {log.relative_to(ROOT)})")

    # Read the verdict of every control
    passed = []
    failed = []
    for name in controls:
        if f"RESET_SIM control {name} known\n" in lines:
            passed.append(name)
        elif any(line.startswith(f"RESET_SIM control {name} unknown ") for line in lines):
            failed.append(name)
        else:
            fail(f"no verdict for {name} in {log.relative_to(ROOT)}")
    verdict = [line for line in lines if line in ("RESET_SIM PASS\n", "RESET_SIM FAIL\n")]
    if len(verdict) != 1:
        fail(f"no single verdict line in {log.relative_to(ROOT)}")
    if (verdict[0] == "RESET_SIM PASS\n") != (not failed):
        fail("the testbench verdict disagrees with its control lines")
    unknown = [line.rstrip() for line in lines if line.startswith("RESET_SIM control") and " unknown " in line]
    for line in unknown[:10]:
        print("  " + line)
    if len(unknown) > 10:
        print(f"  and {len(unknown) - 10} more unknown controls in {log.relative_to(ROOT)}")

    window = f"cycles 0 to {arguments.cycles - 1} after the release"
    print(f"Controls known in every sampled cycle ({window}): {len(passed)} of {len(controls)}")
    print(f"Run took {time.monotonic() - start:.1f} s")
    if failed:
        print(f"RESET SIM FAIL: {len(failed)} controls unknown after reset")
    else:
        print("RESET SIM PASS")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
