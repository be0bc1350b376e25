# GDS layer comparison for a metal-only ECO
#
# Run it as
#   klayout -b -r scripts/compare_gds_layers.py -rd base=A.gds -rd eco=B.gds -rd top=CELL -rd report=OUT.txt
# or as "$PYTHON_EXE scripts/compare_gds_layers.py base=A.gds eco=B.gds top=CELL report=OUT.txt".
# Optional settings: threads (4), examples (5), lyp (the kit's sg13g2.lyp under $PDK_ROOT).
#
# The layer names come from the kit's KLayout layer table, read at run time.
# Every datatype that the table lists under Metal1 to Metal5, TopMetal1,
# TopMetal2, Via1 to Via4, TopVia1 and TopVia2 may differ (drawing, pin,
# label, text, filler, nofill, slit and the kit's other metal datatypes).
# Every other layer is a base layer, and so is any layer that the table does
# not list. Cont is a base layer: the contact mask belongs to the front end
# and is made with the transistors before Metal1, so a fix that touches a
# contact reopens the base mask set. MIM, Vmim and NoMetFiller are not in
# the list either: the first two make capacitors, and the last is a marker
# that a routing fix has no reason to change.
#
# What it sees: the polygons, boxes and paths of every layer below the top
# cell, flattened and merged, so a shape that is only split or drawn in
# another cell compares equal. Texts are compared separately as string and
# position on every layer, and a changed text on a base layer fails too.
# What it cannot see: cell names, hierarchy, instance properties, text size
# and orientation, cells outside the top cell, and the database unit (both
# files must use the same one, or it stops). It does not check that the
# change is correct, only where it lies.

import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

ALLOWED_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                 "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
started = time.time()
lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def write_report():
    path = setting("report")
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as report:
            report.write("\n".join(lines) + "\n")


def finish(verdict, status):
    say(verdict)
    write_report()
    sys.exit(status)


def fail(message):
    finish("FAIL gds layers: " + message, 1)


# Take a setting from -rd or from name=value on the command line
def setting(name, default=None):
    if name in globals() and isinstance(globals()[name], str):
        return globals()[name]
    for argument in sys.argv[1:]:
        if argument.startswith(name + "="):
            return argument.split("=", 1)[1]
    return default


# Read the kit's layer table into (layer, datatype) -> name
def read_layer_table(path):
    if not os.path.isfile(path):
        fail("kit layer table %s is missing" % path)
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].strip().split("/")
        if len(numbers) == 2 and all(part.strip().isdigit() for part in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name.strip()
    return names


def describe(key):
    return "%d/%d %s" % (key[0], key[1], layer_names.get(key, "(not in kit table)"))


def read_gds(role, path):
    if not path or not os.path.isfile(path):
        fail("%s GDS %s is missing" % (role, path))
    clock = time.time()
    layout = pya.Layout()
    layout.read(path)
    top_name = setting("top")
    cell = layout.cell(top_name) if top_name else (layout.top_cells()[0] if len(layout.top_cells()) == 1 else None)
    if cell is None:
        fail("%s GDS %s has no top cell %s" % (role, path, top_name or "(several top cells, give top=)"))
    say("read %-4s %s, top cell %s, %d cells, %.1f s" % (role, path, cell.name, layout.cells(), time.time() - clock))
    return layout, cell


# Find the layers that hold shapes or texts below the top cell
def used_layers(layout, cell):
    used = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            used[(info.layer, info.datatype)] = index
    return used


def region(layout, cell, layers, key):
    if key not in layers:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(layers[key]), store)


# Turn texts into 2 dbu boxes that carry the string as a property
def texts(layout, cell, layers, key):
    if key not in layers:
        return pya.Region()
    return pya.Texts(cell.begin_shapes_rec(layers[key]), store).polygons(1, "string")


def box_text(box, dbu):
    return "(%.3f,%.3f;%.3f,%.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


try:
    # Name the allowed layers from the kit table
    say("compare_gds_layers: layer-by-layer comparison for a metal-only ECO, report written by scripts/compare_gds_layers.py")
    table_path = setting("lyp", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    threads = int(setting("threads", "4"))
    examples = int(setting("examples", "5"))
    layer_names = read_layer_table(table_path)
    allowed = {key for key, name in layer_names.items() if name.split(".")[0] in ALLOWED_NAMES}
    missing = [name for name in ALLOWED_NAMES if not any(layer_names[key] == name + ".drawing" for key in allowed)]
    if missing:
        fail("kit layer table %s has no drawing layer for %s" % (table_path, ", ".join(missing)))
    say("kit layer table %s: %d layers, %d of them metal, via or fill (%s)"
        % (table_path, len(layer_names), len(allowed), ", ".join(ALLOWED_NAMES)))

    # Read both files
    base_layout, base_cell = read_gds("base", setting("base"))
    eco_layout, eco_cell = read_gds("eco", setting("eco"))
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        fail("database units differ: base %g um, eco %g um" % (base_layout.dbu, eco_layout.dbu))
    if base_cell.name != eco_cell.name:
        say("note: top cells are named differently (%s, %s)" % (base_cell.name, eco_cell.name))
    dbu = base_layout.dbu

    # List the layers of either file
    base_layers = used_layers(base_layout, base_cell)
    eco_layers = used_layers(eco_layout, eco_cell)
    keys = sorted(set(base_layers) | set(eco_layers))
    if not keys:
        fail("no shapes below the top cell in either file")
    say("compares %d layers below the top cell: flattened merged polygons by XOR (deep mode, %d threads), "
        "texts by string and position" % (len(keys), threads))
    say("not compared: cell names, hierarchy, properties, text size and orientation, cells outside the top cell")
    for key in keys:
        if key not in eco_layers:
            say("layer only in base: %s" % describe(key))
        elif key not in base_layers:
            say("layer only in eco:  %s" % describe(key))

    # XOR each layer
    store = pya.DeepShapeStore()
    store.threads = threads
    differences = []
    for number, key in enumerate(keys, 1):
        clock = time.time()
        difference = (region(base_layout, base_cell, base_layers, key)
                      ^ region(eco_layout, eco_cell, eco_layers, key)).merged()
        areas = difference.count()
        base_texts = texts(base_layout, base_cell, base_layers, key)
        eco_texts = texts(eco_layout, eco_cell, eco_layers, key)
        text_changes = (base_texts.not_(eco_texts, pya.Region.SamePropertiesConstraint)
                        + eco_texts.not_(base_texts, pya.Region.SamePropertiesConstraint))
        text_count = text_changes.count()
        kind = "metal" if key in allowed else "BASE"
        say("[%2d/%d] %-28s %-5s %6d areas differ, %4d texts differ, %.1f s"
            % (number, len(keys), describe(key), kind, areas, text_count, time.time() - clock))
        if areas or text_count:
            shown = []
            for polygon in difference.each():
                shown.append(box_text(polygon.bbox(), dbu))
                if len(shown) == examples:
                    break
            for marker in text_changes.each():
                centre = marker.bbox().center()
                shown.append("text '%s' at (%.3f,%.3f)" % (marker.property("string"), centre.x * dbu, centre.y * dbu))
                if len(shown) >= min(areas, examples) + examples:
                    break
            differences.append((key, kind, areas, difference.area() * dbu * dbu, text_count, shown))

    # Tabulate the differing layers
    say()
    say("%-28s %-5s %7s %12s %6s  %s" % ("layer", "class", "areas", "area um2", "texts", "examples (um)"))
    for key, kind, areas, area, text_count, shown in differences:
        say("%-28s %-5s %7d %12.3f %6d  %s" % (describe(key), kind, areas, area, text_count, " ".join(shown)))
    if not differences:
        say("(no layer differs)")
    say("run time %.1f s" % (time.time() - started))

    # Give the verdict
    base_changes = [entry for entry in differences if entry[1] == "BASE"]
    if base_changes:
        key, _, areas, _, text_count, shown = base_changes[0]
        others = ", ".join(describe(entry[0]) for entry in base_changes[1:])
        fail("base layer %s differs (%d areas, %d texts, first at %s)%s"
             % (describe(key), areas, text_count, shown[0], "; also " + others if others else ""))
    finish("PASS gds layers: %d layers differ, all metal, via or fill" % len(differences), 0)
except SystemExit:
    raise
except Exception as error:
    fail("comparison stopped: %s: %s" % (type(error).__name__, error))
