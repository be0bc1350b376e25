#!/usr/bin/env python3
"""Some tables of the kit's KLayout DRC deck, recommended rules included, on
a finished layout, and the rule TM2.bR once more without shielding.

The kit's TopMetal2 table holds the recommended rule TM2.bR: 5.0 um of space
beside a TopMetal2 line wider than 5.0 um over a parallel run of more than
50 um. This check runs that table through the kit's run_drc.py, with the
recommended rules on, in flat mode, on a copy of the layout that holds only
the layers that the table reads (TopMetal2 and the inductor layer),
flattened into the top cell. The kit's deck measures the space from every
TopMetal2 shape to the wide lines with KLayout's default shielding, under
which a wide line hides its own copy, so two wide lines closer than 5.0 um
pass it and only a wide line beside a narrow one fails. The check therefore
runs the rule a second time, as own/TM2.bR_unshielded, in a deck of its own
written into the output folder: the same shapes and limits, measured
without shielding. It fails on any marker of either.

Usage:
  drc_tables.py --gds FILE --top CELL --out DIR [--table NAME ...]
  drc_tables.py --bad --out DIR
The second draws pairs of TopMetal2 lines 100 um long: 6 um and 3 um wide,
4.0 um apart, which must fail the kit's TM2.bR; both 6 um wide and 4.0 um
apart, which must fail own/TM2.bR_unshielded; both 6 um wide and 5.0 um
apart, which must pass both. It fails unless all three do.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
THREADS = int(os.environ.get("DRC_TABLES_THREADS", "4"))
# The GDS layers that each table's rules read (the TopMetal2 table: TopMetal2
# and the inductor layer)
LAYERS = {"topmetal2": [(134, 0), (27, 0)]}


def flatten(gds, top, path, layers):
    """Write the given layers of top, flattened, into a new GDS."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(top):
        sys.exit(f"drc_tables: FAIL, {gds} has no cell {top}")
    cell = layout.cell(top)
    result = db.Layout()
    result.dbu = layout.dbu
    target = result.create_cell(top)
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        target.shapes(result.layer(number, datatype)).insert(region)
    result.write(str(path))
# The rules that each table must report as run, so that a table that stops
# early or skips its recommended rules does not pass
EXPECTED = {"topmetal2": ["TM2.a", "TM2.b", "TM2.bR"]}


def run(gds, top, out, tables):
    """Run the tables; return {rule: [(x, y)]}."""
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.lyrdb"):
        stale.unlink()
    script = KIT_DRC / "run_drc.py"
    if not script.is_file():
        sys.exit(f"drc_tables: FAIL, the kit's {script} is missing")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    # The kit's deck reads every layer of the layout before it runs a
    # table, and flat mode flattens each (over 6 million contacts on the
    # top), while the tables checked here read only the layers in LAYERS.
    # The deck therefore runs flat on a copy that holds those layers alone,
    # flattened into the top cell. The kit's script passes the density
    # thread count on as the deck's threads.
    layers = sorted({layer for table in tables for layer in LAYERS.get(table, [])})
    if len(layers) == 0 or any(table not in LAYERS for table in tables):
        sys.exit(f"drc_tables: FAIL, no layer list for the tables {', '.join(tables)}")
    checked = out / f"{top}_layers.gds"
    flatten(gds, top, checked, layers)
    command = [python, str(script), f"--path={checked}", f"--topcell={top}", f"--run_dir={out}", "--run_mode=flat",
               f"--density_thr={THREADS}"]
    command += [f"--table={table}" for table in tables]
    print("drc_tables: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = out / f"{top}_drc_tables.log"
    log.write_text(result.stdout)
    reports = sorted(out.glob("*.lyrdb"))
    if not reports:
        sys.exit(f"drc_tables: FAIL, run_drc.py left no report (status {result.returncode}); see {log}")
    text = result.stdout
    for log_file in out.glob("*.log"):
        text += log_file.read_text(errors="replace")
    if "RECOMMENDED enabled: true" not in text:
        sys.exit(f"drc_tables: FAIL, the run did not enable the recommended rules; see {log}")
    for table in tables:
        for rule in EXPECTED.get(table, []):
            if f"Executing rule {rule}" not in text:
                sys.exit(f"drc_tables: FAIL, the run did not execute rule {rule}; see {out}")
    return read_markers(reports)


UNSHIELDED = """# Written by scripts/drc_tables.py: the kit's rule TM2.bR without shielding
source($input, $topcell)
report("TM2.bR without shielding", $report)
topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("own/TM2.bR_unshielded",
  "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um and the parallel run is more than 50.0 um: 5.0 um")
puts "own TM2.bR_unshielded completed"
"""


def run_unshielded(gds, top, out):
    """The rule TM2.bR without shielding; returns {rule: [(x, y)]}."""
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "tm2_br_unshielded.drc"
    deck.write_text(UNSHIELDED)
    report = out / f"{top}_tm2_br_unshielded.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"]
    print("drc_tables: " + " ".join(command), flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = out / f"{top}_tm2_br_unshielded.log"
    log.write_text(result.stdout)
    if result.returncode != 0 or "own TM2.bR_unshielded completed" not in result.stdout or not report.is_file():
        sys.exit(f"drc_tables: FAIL, the unshielded TM2.bR deck did not finish (status {result.returncode}); see {log}")
    return read_markers([report])


def read_markers(reports):
    found = {}
    for report in reports:
        items = ET.parse(report).getroot().find("items")
        if items is None:
            sys.exit(f"drc_tables: FAIL, {report} has no items")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            points = [(float(x), float(y)) for value in item.iter("value")
                      for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value.text or "")]
            if not rule or not points:
                sys.exit(f"drc_tables: FAIL, an item of {report} has no rule or no shape")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            found.setdefault(rule, []).append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


def summary(found, label):
    """Print each rule's markers by place (the unshielded rule reports each
    pair of lines once from each side); return the number of markers."""
    total = 0
    for rule in sorted(found):
        markers = found[rule]
        places = sorted({(round(x, 3), round(y, 3)) for x, y in markers})
        total += len(markers)
        shown = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:6])
        more = f" and {len(places) - 6} more" if len(places) > 6 else ""
        print(f"{label}: rule {rule}: {len(markers)} markers at {len(places)} places: {shown}{more}")
    return total


def bad_layouts(out):
    import klayout.db as db
    paths = {}
    for name, widths, space in (("tm2_wide_narrow_4um", (6.0, 3.0), 4.0), ("tm2_wide_wide_4um", (6.0, 6.0), 4.0),
                                ("tm2_wide_wide_5um", (6.0, 6.0), 5.0)):
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        layer = layout.layer(134, 0)
        y1 = widths[0] + space
        for y0, width in ((0.0, widths[0]), (y1, widths[1])):
            cell.shapes(layer).insert(db.Box(0, int(y0 * 1000), 100000, int((y0 + width) * 1000)))
        path = out / f"{name}.gds"
        layout.write(str(path))
        paths[name] = path
    return paths


def check(gds, top, out, tables):
    found = run(gds, top, out / "kit", tables)
    found.update(run_unshielded(gds, top, out / "own"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", action="append")
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    tables = args.table or ["topmetal2"]
    # Absolute paths throughout, since KLayout finds a relative report path
    # from elsewhere than the current folder
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if args.bad:
        results = {}
        for name, path in bad_layouts(out).items():
            results[name] = check(path, name, out / name, ["topmetal2"])
            summary(results[name], name)
        if "TM2.bR" not in results["tm2_wide_narrow_4um"]:
            sys.exit("drc_tables: FAIL, a 6 um and a 3 um TopMetal2 line 4.0 um apart passed the kit's TM2.bR")
        if "own/TM2.bR_unshielded" not in results["tm2_wide_wide_4um"]:
            sys.exit("drc_tables: FAIL, two 6 um TopMetal2 lines 4.0 um apart passed own/TM2.bR_unshielded")
        if results["tm2_wide_wide_5um"]:
            sys.exit("drc_tables: FAIL, two 6 um TopMetal2 lines 5.0 um apart failed")
        kit_pair = "fails" if "TM2.bR" in results["tm2_wide_wide_4um"] else "passes"
        print("drc_tables bad: PASS, a wide and a narrow line 4.0 um apart fail the kit's TM2.bR, two wide lines 4.0 um "
              f"apart fail own/TM2.bR_unshielded (the kit's TM2.bR {kit_pair} them), and two wide lines 5.0 um apart pass")
        return
    if not args.gds or not args.top:
        parser.error("--gds and --top are needed")
    if not Path(args.gds).is_file():
        sys.exit(f"drc_tables: FAIL, no layout {args.gds}")
    found = check(Path(args.gds).resolve(), args.top, out, tables)
    total = summary(found, args.top)
    if total:
        sys.exit(f"drc_tables: FAIL, {total} markers of the tables {', '.join(tables)} and own/TM2.bR_unshielded on {args.top}")
    print(f"drc_tables: PASS, no marker of the tables {', '.join(tables)} or own/TM2.bR_unshielded on {args.top}")


if __name__ == "__main__":
    main()
