#!/usr/bin/env python3
"""Strict antenna check of a finished layout, in KLayout.

The kit's antenna deck counts a net as protected when a diode or a driver
lies anywhere on it, even where only a higher metal joins it to the gate.
This check runs a copy of that deck, written into the output folder at run
time, in which a diode or driver protects a gate only at the layers whose
metal, with every layer below it, joins the two: the ratio of each metal
layer counts where that layer's net holds no diffusion, and the sum up to
each layer must stay below the kit's limit for an unprotected gate (200 for
Metal1 to TopMetal2, 20 for the vias). It reads the metal and the gates
inside the hardened blocks and memories that the GDS holds, which the
flow's own antenna check does not see.

Usage:
  antenna_strict.py --gds FILE --top CELL --out DIR [--threads N]
  antenna_strict.py --bad --out DIR
The first fails on any marker. The second builds two small layouts, a gate
on a long Metal1 line with no diode, which must fail on Ant.b_Metal1, and
the same line with a diode joined on Metal1, which must pass, and fails
unless both do.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The copy's three changes to the kit's deck: no net counts as having a
# diode as a whole; each layer's ratio is zero where that layer's net holds
# diffusion of more than 0.16 um2; the copy finds the kit's rule values in
# the kit's folder.
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(out):
    """Write the strict copy of the kit's deck into out and return its path."""
    source = KIT_DECKS / "antenna.drc"
    if not source.is_file():
        sys.exit(f"antenna_strict: FAIL, the kit's antenna deck {source} is missing")
    text = source.read_text()
    for old, new in CHANGES:
        if text.count(old) != 1:
            sys.exit(f"antenna_strict: FAIL, the kit's deck holds {text.count(old)} copies of '{old}', not one")
        text = text.replace(old, new)
    text, count = re.subn(r"^( *)script_dir = .*$", rf"\1script_dir = '{KIT_DECKS}'", text, flags=re.M)
    if count != 1:
        sys.exit("antenna_strict: FAIL, the kit's deck sets script_dir other than once")
    deck = out / "antenna_strict.drc"
    deck.write_text("# Written by scripts/antenna_strict.py from the kit's antenna deck; not for editing\n" + text)
    return deck


def run(gds, top, out, threads):
    """Run the strict deck; return {rule: [(x, y, text)]} from its report."""
    out.mkdir(parents=True, exist_ok=True)
    deck = strict_deck(out)
    report = out / f"{top}_antenna.lyrdb"
    log = out / f"{top}_antenna.log"
    for stale in (report, log):
        stale.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}"]
    print("antenna_strict: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / f"{top}_antenna.out").write_text(result.stdout)
    if result.returncode != 0:
        sys.exit(f"antenna_strict: FAIL, KLayout ended with status {result.returncode}; see {out}/{top}_antenna.out")
    text = log.read_text() if log.is_file() else ""
    for rule in ("Ant.b_TopMetal2", "Ant.d_TopVia2"):
        if f"Executing {rule}" not in text and f"Executing rule {rule}" not in text:
            sys.exit(f"antenna_strict: FAIL, the deck did not reach {rule}; see {log}")
    if not report.is_file():
        sys.exit(f"antenna_strict: FAIL, no report {report}")
    return read_report(report)


def read_report(report):
    """Markers by rule, each with the middle of its box and its text."""
    root = ET.parse(report).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna_strict: FAIL, {report} has no categories or items")
    found = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(x), float(y)) for text in values for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
        if not rule or not points:
            sys.exit(f"antenna_strict: FAIL, an item of {report} has no rule or no shape")
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        extra = [text for text in values if not re.match(r"^\s*(polygon|box|edge)", text)]
        found.setdefault(rule, []).append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, "; ".join(extra)))
    return found


def summary(found, label):
    """Print each gate once, with the layers at which it fails and the ratio
    of each layer that counts; return the number of gates."""
    gates = {}
    for rule, markers in found.items():
        for x, y, extra in markers:
            entry = gates.setdefault((round(x, 3), round(y, 3)), {"rules": [], "ratios": {}})
            entry["rules"].append(rule)
            for name, value in re.findall(r"\[#(\w+)\] float: (-?[\d.e+]+)", extra):
                entry["ratios"][name] = float(value)
    for rule in sorted(found):
        print(f"{label}: {rule}: {len(found[rule])} markers")
    order = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5", "tv1", "tm1", "tv2", "tm2"]
    for (x, y), entry in sorted(gates.items()):
        ratios = entry["ratios"]
        layers = [f"{name} {ratios[name + '_ratio']:.0f}" for name in order if ratios.get(name + "_ratio", 0) > 0]
        metal = sum(ratios.get(name + "_ratio", 0) for name in order if not name.startswith(("v", "tv")))
        print(f"{label}: gate at ({x:.2f}, {y:.2f}) fails {', '.join(sorted(entry['rules']))}; "
              f"cumulative metal ratio {metal:.0f}; layer ratios {', '.join(layers) if layers else 'none'}")
    return len(gates)


def bad_layouts(out):
    """A gate on a 0.3 by 200 um Metal1 line, without and with a diode on it."""
    import klayout.db as db
    paths = {}
    for name, diode in (("antenna_bad", False), ("antenna_diode", True)):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        def box(layer, x0, y0, x1, y1):
            cell.shapes(layout.layer(layer, 0)).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))
        box(1, 0.0, 0.0, 1.0, 0.5)        # Activ
        box(5, 0.25, -0.3, 0.75, 1.5)     # GatPoly across it, a 0.5 by 0.5 um gate
        box(6, 0.39, 1.1, 0.55, 1.26)     # Cont on the poly off the Activ
        box(8, 0.3, 1.0, 200.3, 1.3)      # Metal1, 60 um2 over 0.25 um2 of gate
        if diode:
            box(1, 100.0, 0.0, 101.0, 1.3)   # n+ Activ joined by a contact on the line
            box(6, 100.42, 1.07, 100.58, 1.23)
        path = out / f"{name}.gds"
        layout.write(str(path))
        paths[name] = path
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    # Absolute paths throughout, since KLayout finds a relative report path
    # from elsewhere than the current folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.bad:
        paths = bad_layouts(out)
        bad = run(paths["antenna_bad"], "antenna_bad", out, 1)
        summary(bad, "antenna_bad")
        good = run(paths["antenna_diode"], "antenna_diode", out, 1)
        summary(good, "antenna_diode")
        if "Ant.b_Metal1" not in bad:
            sys.exit("antenna_strict: FAIL, the gate on the long line without a diode passed")
        if any(rule.startswith("Ant.b_") for rule in good):
            sys.exit("antenna_strict: FAIL, the gate on the long line with a diode joined on Metal1 failed")
        print("antenna_strict bad: PASS, the line without a diode fails on Ant.b_Metal1 and the line with one passes")
        return
    if not args.gds or not args.top:
        parser.error("--gds and --top are needed")
    if not Path(args.gds).is_file():
        sys.exit(f"antenna_strict: FAIL, no layout {args.gds}")
    found = run(Path(args.gds).resolve(), args.top, out, args.threads)
    total = summary(found, args.top)
    if total:
        sys.exit(f"antenna_strict: FAIL, {total} gates with markers on {args.top} ({args.gds})")
    print(f"antenna_strict: PASS, no marker on {args.top} ({args.gds})")


if __name__ == "__main__":
    main()
