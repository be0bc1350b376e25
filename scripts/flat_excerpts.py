# Flat timing excerpts and boundary table

import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
CORNERS = ("slow", "fast")
INPUT_KEYS = ("bank netlist", "top netlist", "bank parasitics", "top parasitics")
GROUPS = {("bcast_", "in"): "``bcast_*``",
          ("rep_", "in"): "``rep_*``",
          ("ctl_", "in"): "``ctl_*``",
          ("res_", "in"): "``res_sel``",
          ("res_", "out"): "``res_busy``, ``res_data``",
          ("rst_n", "in"): "``rst_n``",
          ("scan", "in"): "``scan_in``, ``scan_en``, ``test_mode``",
          ("scan", "out"): "``scan_out``"}

# A port of each group, to find the group's budget in the bank's constraints
SAMPLE_PORTS = {("bcast_", "in"): "bcast_first", ("rep_", "in"): "rep_wr_addr[0]", ("ctl_", "in"): "ctl_dwell_first",
                ("res_", "in"): "res_sel[0]", ("res_", "out"): "res_data[0]", ("rst_n", "in"): "rst_n",
                ("scan", "in"): "scan_in[0]", ("scan", "out"): "scan_out[0]"}
DELAY_LINE = re.compile(r"^set_(input|output)_delay .*-(max|min) (-?[0-9.]+) \[get_ports \{?([^]}]*)\}?\]")

SESSION_LINES = re.compile(
    r"^(port reference:|setup +worst|hold +worst|setup +path|hold +path|top port (pkt_out|tlm) |FAIL |PASS |NO PASS )")
LATENCY_LINES = re.compile(r"^(\S+ +-> u_bank\d .*register stages|u_nco .*|broadcast:.*|code epoch:.*)$")
CLOCK_LINES = re.compile(
    r"^(top +\d+ registers|u_bank\d +\d+ registers|u_bank\d +clock pin|u_bank\d +(into|out of) +\d+ top registers"
    r"|ADC capture|DAC launch|FAIL |PASS |NO PASS )")


# Read the bank's port budgets of a mode from its constraints, the last setting of a port winning
def read_budgets(root, mode):
    budgets = {}

    def read(path):
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
        for line in path.read_text().splitlines():
            included = re.match(r"^source (constraints/\S+)$", line)
            if included:
                read(root / included.group(1))
                continue
            found = DELAY_LINE.match(line)
            if not found:
                continue
            kind, bound, value, patterns = found.groups()
            direction = "in" if kind == "input" else "out"
            for key, port in SAMPLE_PORTS.items():
                if key[1] == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns.split()):
                    budgets.setdefault(key, {})[bound] = float(value)

    read(root / f"constraints/rch_bank_{mode}.sdc")
    missing = [key for key in SAMPLE_PORTS if set(budgets.get(key, {})) != {"min", "max"}]
    if missing:
        raise ValueError(f"constraints/rch_bank_{mode}.sdc gives no minimum and maximum for {missing}")
    return budgets


def read_notes(path):
    return path.read_text(errors="replace").splitlines()


def session_inputs(lines):
    found = {}
    for line in lines:
        key, _, value = line.partition(": ")
        if key in INPUT_KEYS and key not in found:
            found[key] = value.strip()
    return found


def verdict(lines, kind):
    for line in reversed(lines):
        if re.match(rf"^(PASS|NO PASS|FAIL) {kind}|^FAIL cannot run", line):
            return line
    return None


# Copy a section of a report up to its last path's slack line
def section(lines, title, paths):
    marker = f"=== {title}"
    if marker not in lines:
        return None
    copied = []
    found = 0
    for line in lines[lines.index(marker) + 1:]:
        if line.startswith("=== "):
            break
        if copied or line.strip():
            copied.append(line.rstrip())
        if re.search(r"slack \((MET|VIOLATED)\)", line):
            found += 1
            if found == paths:
                return copied
    return None


def code_block(lines):
    return [".. code-block:: text", ""] + ["   " + line for line in lines] + [""]


def worst(rows, column):
    best = None
    for row in rows:
        value = row[column]
        if value in ("none", "-"):
            continue
        if best is None or float(value) < float(best[0]):
            best = (value, row["bank"])
    return best


def extreme(rows, column, pick):
    values = [(float(row[column]), row["bank"]) for row in rows if row[column] not in ("none", "-")]
    if not values:
        return None
    value, bank = pick(values)
    return (f"{value:.3f}", bank)


def cell(found):
    if found is None:
        return "none"
    value, bank = found
    return f"{value} ({bank})"


def main():
    parser = argparse.ArgumentParser(description="Write the flat timing excerpts and the bank boundary table.")
    parser.add_argument("folder", type=Path, help="flat timing folder (FLAT_REPORT_DIR)")
    parser.add_argument("--excerpts", type=Path, help="excerpt file (default FOLDER/flat_excerpts.rst)")
    parser.add_argument("--table", type=Path, help="boundary table (default FOLDER/boundary.rst)")
    args = parser.parse_args()
    folder = args.folder
    excerpts_path = args.excerpts or folder / "flat_excerpts.rst"
    table_path = args.table or folder / "boundary.rst"
    print(f"flat-excerpts: reading {folder}")

    # Read every session's report that the folder holds
    timing = {}
    clock = {}
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"flat_{mode}_{corner}.rpt"
            if path.is_file():
                timing[mode, corner] = read_notes(path)
    for corner in CORNERS:
        path = folder / f"clock_func_{corner}.rpt"
        if path.is_file():
            clock[corner] = read_notes(path)
    if not timing and not clock:
        print(f"flat-excerpts: FAIL no flat_MODE_CORNER.rpt or clock_func_CORNER.rpt in {folder}")
        return 1

    # Refuse to mix sessions run on different inputs
    inputs = None
    for name, lines in [(f"flat {m} {c}", t) for (m, c), t in timing.items()] + \
                       [(f"clock {c}", t) for c, t in clock.items()]:
        found = session_inputs(lines)
        if set(found) != set(INPUT_KEYS):
            print(f"flat-excerpts: FAIL the {name} report names no {', '.join(sorted(set(INPUT_KEYS) - set(found)))}")
            return 1
        if inputs is None:
            inputs = found
        elif found != inputs:
            print(f"flat-excerpts: FAIL the {name} report was run on other inputs than the rest: {found}")
            return 1

    sources = sorted(p.name for p in folder.glob("flat_*_*.rpt")) + sorted(p.name for p in folder.glob("clock_func_*.rpt"))
    header = [f".. Generated by scripts/flat_excerpts.py from {folder}: {', '.join(sources)}.",
              ".. Inputs: " + ", ".join(inputs[key] for key in INPUT_KEYS) + ".", ""]

    # Excerpt each timing session
    out = header + ["Flat timing and clock report", "============================", "",
                    "The sessions read these netlists and parasitics:", ""]
    out += [f"* {key}: ``{inputs[key]}``" for key in INPUT_KEYS] + [""]
    out += ["Flat timing", "-----------", ""]
    for mode in MODES:
        for corner in CORNERS:
            out += [f"{mode}, {corner} corner:", ""]
            lines = timing.get((mode, corner))
            if lines is None:
                out += code_block([f"not run: no flat_{mode}_{corner}.rpt in the folder"])
                continue
            picked = [line for line in lines if SESSION_LINES.match(line)]
            if verdict(lines, "flat timing") is None:
                picked.append("no verdict: the session did not finish")
                out += code_block(picked)
                continue
            out += code_block(picked)

            # Copy the worst paths, and the converter paths of the functional mode
            titles = [("Worst setup path", 1), ("Worst hold path", 1)]
            if mode == "func":
                titles += [("Converter adc_data paths", 2), ("Converter dac_data paths", 2)]
            for title, paths in titles:
                copied = section(lines, title, paths)
                if copied is None:
                    print(f"flat-excerpts: FAIL the {mode} {corner} report has no complete section '{title}'")
                    return 1
                out += [f"{title}, {mode}, {corner} corner:", ""] + code_block(copied)

    # Show the latency counts once if every session agrees
    out += ["Latencies", "---------", ""]
    counts = {key: [line for line in lines if LATENCY_LINES.match(line)] for key, lines in timing.items()}
    distinct = {tuple(lines) for lines in counts.values()}
    if not counts:
        out += code_block(["not run: no flat timing session in the folder"])
    elif len(distinct) == 1:
        out += [f"Each of the {len(counts)} flat timing sessions in the folder counts the same stages:", ""]
        out += code_block(list(next(iter(distinct))))
    else:
        for (mode, corner), lines in sorted(counts.items()):
            out += [f"{mode}, {corner} corner:", ""] + code_block(lines)

    # Excerpt the clock report at each corner
    out += ["Insertion delay and boundary skew", "---------------------------------", ""]
    for corner in CORNERS:
        out += [f"{corner} corner:", ""]
        lines = clock.get(corner)
        if lines is None:
            out += code_block([f"not run: no clock_func_{corner}.rpt in the folder"])
            continue
        picked = [line for line in lines if CLOCK_LINES.match(line)]
        if verdict(lines, "clock report") is None:
            picked.append("no verdict: the session did not finish")
        out += code_block(picked)
    excerpts_path.write_text("\n".join(out) + "\n")
    print(f"flat-excerpts: wrote {excerpts_path}")

    # Gather the boundary rows of every timing session
    rows = []
    tabled = set()
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"flat_{mode}_{corner}_boundary.tsv"
            finished = (mode, corner) in timing and verdict(timing[mode, corner], "flat timing") is not None
            if path.is_file() and finished:
                with path.open() as handle:
                    rows += list(csv.DictReader(handle, delimiter="\t"))
                tabled.add((mode, corner))
    if not tabled:
        print("flat-excerpts: no boundary table written, since no finished session left a flat_MODE_CORNER_boundary.tsv")
        return 0

    # Tabulate the worst bank for each port group, mode and corner
    columns = ["Ports", "Mode", "Setup, slow", "Setup, fast", "Hold, slow", "Hold, fast",
               "Longest wire, slow", "Shortest wire, fast"]
    body = []
    for (group, direction), label in GROUPS.items():
        for mode in MODES:
            cells = [label, mode]
            figures = [("setup_ns", "slow", worst), ("setup_ns", "fast", worst),
                       ("hold_ns", "slow", worst), ("hold_ns", "fast", worst),
                       ("wire_max_ns", "slow", lambda chosen, column: extreme(chosen, column, max)),
                       ("wire_min_ns", "fast", lambda chosen, column: extreme(chosen, column, min))]
            for column, corner, pick in figures:
                if (mode, corner) not in tabled:
                    cells.append("not run")
                    continue
                chosen = [r for r in rows if (r["mode"], r["corner"], r["group"], r["direction"]) ==
                          (mode, corner, group, direction)]
                cells.append(cell(pick(chosen, column)) if chosen else "none")
            body.append(cells)
    widths = [max(len(line[i]) for line in [columns] + body) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    table = header + [
        "Each figure is the worst of the four banks, with the bank in parentheses. Slack is in ns at the",
        "bank's input registers for inputs and at the top's capture registers for outputs. The wire is",
        "the delay in ns from the launching register's output (or the top's port) to the first cell inside",
        "the bank, or from the bank's output driver to the top's capture register. It is the longest over",
        "the setup paths at the slow corner and the shortest over the hold paths at the fast corner. The",
        "figures of each bank are in flat_MODE_CORNER_boundary.tsv beside this file. A cell reads \"none\"",
        "where no path is timed, and \"not run\" where the session is missing or did not finish.", "",
        rule, "  ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    table.append(rule)

    # Set each group's budget beside the time its paths spend outside the bank
    root = Path(__file__).resolve().parent.parent
    columns = ["Ports", "Mode", "Budget min.", "Budget max.", "Outside, max. slow", "Outside, max. fast",
               "Outside, min. slow", "Outside, min. fast"]
    body = []
    overspent = []
    for mode in MODES:
        try:
            budgets = read_budgets(root, mode)
        except (OSError, ValueError) as error:
            print(f"flat-excerpts: FAIL {error}")
            return 1
        for key, label in GROUPS.items():
            low, high = budgets[key]["min"], budgets[key]["max"]
            cells = [label, mode, f"{low:.1f}", f"{high:.1f}"]
            for column, corner, pick in (("outside_max_ns", "slow", max), ("outside_max_ns", "fast", max),
                                         ("outside_min_ns", "slow", min), ("outside_min_ns", "fast", min)):
                if (mode, corner) not in tabled:
                    cells.append("not run")
                    continue
                chosen = [r for r in rows if (r["mode"], r["corner"], r["group"], r["direction"]) == (mode, corner) + key]
                found = extreme(chosen, column, pick) if chosen else None
                cells.append(cell(found))
                if found is not None and (float(found[0]) > high if pick is max else float(found[0]) < low):
                    overspent.append(f"{label} {mode} {corner}: {found[0]} ns outside {low:.1f} to {high:.1f} ns")
            body.append(cells)
    widths = [max(len(line[i]) for line in [columns] + body) for i in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    table += ["", "Budgets and the time outside the bank", "-------------------------------------", "",
              "Each budget is the bank's, from its constraints, in ns from the bank's mean clock arrival. Outside is the",
              "time that flat timing finds the top's side of the worst bank's paths to take, counted the same way: for",
              "an input, the arrival at the first cell inside the bank; for an output, what the top's path from the",
              "bank's output driver leaves of the period (maximum) or of the hold window (minimum). The wire inside",
              "the bank between its pin and that cell counts as outside. A maximum must stay at or under the budget's",
              "maximum, and a minimum at or over its minimum.", "",
              rule, "  ".join(text.ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    table += [rule, ""]
    table.append(f"{len(overspent)} figures lie outside their budget" + (": " + "; ".join(overspent) if overspent else "."))
    table_path.write_text("\n".join(table) + "\n")
    print(f"flat-excerpts: wrote {table_path}, {len(overspent)} figures outside their budget")
    for line in overspent:
        print(f"flat-excerpts: outside its budget: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
