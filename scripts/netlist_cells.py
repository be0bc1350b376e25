# Placed cells against the final netlist

import os
import re
import sys

import odb


def fail(message):
    print(f"netlist_cells: FAIL: {message}")
    sys.exit(1)


# Compare names without their escapes, which the database and the netlist
# write differently
def plain(name):
    return name.replace("\\", "").strip()


# Take the placed cells from a database (CHECK_ODB), or from a DEF
# (CHECK_DEF) with the LEF files that it needs, technology first (CHECK_LEF)
odb_path = os.environ.get("CHECK_ODB", "")
def_path = os.environ.get("CHECK_DEF", "")
lef_paths = os.environ.get("CHECK_LEF", "").split()
netlist_path = os.environ.get("CHECK_NETLIST", "")
if bool(odb_path) == bool(def_path):
    fail("give either CHECK_ODB or CHECK_DEF")
if def_path and not lef_paths:
    fail("CHECK_DEF needs CHECK_LEF")
for path in [odb_path or def_path, netlist_path] + lef_paths:
    if not path or not os.path.isfile(path):
        fail(f"missing file '{path}'")

# Read the placed cells. Fill, decap and tap cells have no signal pin and
# the flow's netlist leaves them out, so they are left out here too.
db = odb.dbDatabase.create()
if odb_path:
    odb.read_db(db, odb_path)
    chip = db.getChip()
else:
    for path in lef_paths:
        odb.read_lef(db, path)
    if db.getTech() is None:
        fail(f"no technology in {lef_paths[0]}")
    chip = odb.read_def(db.getTech(), def_path)
    odb_path = def_path
if chip is None or chip.getBlock() is None:
    fail(f"no design read from {odb_path}")
block = chip.getBlock()
placed = {}
physical = 0
physical_masters = set()
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
        physical += 1
        physical_masters.add(master.getName())
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    name = plain(inst.getName())
    if name in placed:
        fail(f"two cells read as {name} once escapes are removed")
    placed[name] = master.getName()
print(f"netlist_cells: {odb_path}: {len(placed)} placed cells with signal pins, "
      f"{physical} fill, decap and tap cells left out, {len(unplaced)} unplaced")

# Read the netlist's instances, a cell with every pin open included, and
# fill, decap and tap cells left out where it lists them
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
listed = {}
open_cells = []
text = open(netlist_path).read()
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.M | re.S):
    master, name, pins = match.groups()
    if master in keywords or master in physical_masters:
        continue
    name = plain(name)
    if name in listed:
        fail(f"the netlist names {name} twice")
    listed[name] = master
    if not pins.strip():
        open_cells.append(name)
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    fail("the netlist holds other than one module")
print(f"netlist_cells: {netlist_path}: {len(listed)} cells, {len(open_cells)} with no connection")
for name in sorted(open_cells)[:40]:
    print(f"netlist_cells:   no connection: {name} ({listed[name]})")
if not listed:
    fail("no cell read from the netlist")

# Leave a cell out on purpose (CHECK_WRONG=1), which must fail
if os.environ.get("CHECK_WRONG") == "1":
    dropped = sorted(set(placed) & set(listed))[0]
    print(f"netlist_cells: leaving {dropped} out of the netlist on purpose")
    del listed[dropped]

# Compare
missing = sorted(set(placed) - set(listed))
extra = sorted(set(listed) - set(placed))
changed = sorted(name for name in set(placed) & set(listed) if placed[name] != listed[name])
for name in missing:
    print(f"netlist_cells:   placed, not in the netlist: {name} ({placed[name]})")
for name in extra[:20]:
    print(f"netlist_cells:   in the netlist, not placed: {name} ({listed[name]})")
for name in changed[:20]:
    print(f"netlist_cells:   other master: {name} placed as {placed[name]}, listed as {listed[name]}")
print(f"netlist_cells: {len(missing)} placed cells missing from the netlist, {len(extra)} listed cells not placed, "
      f"{len(changed)} with another master")
if unplaced:
    fail(f"{len(unplaced)} cells with signal pins are not placed, first {unplaced[0]}")
if missing or extra or changed:
    fail("the netlist and the placed cells differ")
print("netlist_cells: PASS")
