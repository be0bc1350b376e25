# Layout picture of a routed level

import math
import os
import re
import sys

import pya

# Group the cells of each level by hierarchical instance name, first match
# wins. A unit's colour includes the buffers that repair placed inside it.
# The spare cells come first, since the bank's last group takes every
# name without a hierarchy.
SPARES = ("spare cells", "spare_*", "#000000", r"^spare_")
CLOCK_TREE = ("clock tree", "clkbuf*, delaybuf*, clock_split*", "#5a5a5a", r"^(clkbuf|clkload|delaybuf|clock_split)")
REPAIR = ("buffers, ties, antenna cells", "outside the units", "#b4b4b4",
          r"^(ANTENNA_|rch_diode_|fanout|wire|input|output|hold|eco_hold|eco_slew_buffer|eco_drive_buffer|eco_memory_buffer|max_cap|max_length|load_slew|split|rebuffer|scan_in_buffer|scan_out_buffer)")
GROUPS = {
    "rch_top": [
        SPARES,
        CLOCK_TREE,
        ("front end", "u_frontend", "#1f77b4", r"^u_frontend/"),
        ("code generator", "u_codegen", "#ff7f0e", r"^u_codegen/"),
        ("tracking unit", "u_tracking", "#2ca02c", r"^u_tracking/"),
        ("downlink regenerator", "u_regen", "#d62728", r"^u_regen/"),
        ("packet unit", "u_packet", "#9467bd", r"^u_packet/"),
        ("bank-facing registers", "bank_*_q, u_bank_reset*, ties", "#e6ab02", r"^(bank_|u_bank)"),
        REPAIR,
        ("reset synchronizer", "u_reset_sync", "#e377c2", r"^u_reset_sync/"),
    ],
    "rch_bank": [
        SPARES,
        CLOCK_TREE,
        ("lanes", "u_lanes", "#2ca02c", r"^u_lanes/"),
        ("replica taps", "u_taps", "#ff7f0e", r"^u_taps/"),
        ("dump and energy accumulate", "u_dump", "#1f77b4", r"^u_dump/"),
        ("best-four report", "u_best", "#d62728", r"^u_best/"),
        ("SRAM-side logic", "u_energy, u_replica", "#9467bd", r"^(u_energy|u_replica)/"),
        REPAIR,
        ("port registers and control", "u_reset, u_gate_*", "#e6ab02",
         r"^[^/]*$|^(u_reset|u_gate_\w+)/"),
    ],
}

# Name the macro kinds of each level and the count expected of each
MACROS = {
    "rch_top": [
        (r"^u_bank\d$", "search bank", 4),
        (r"^u_frontend/u_store\d/", "sample store", 2),
        (r"^u_conv$", "converter", 1),
    ],
    "rch_bank": [
        (r"^u_energy/", "energy store", 1),
        (r"^u_replica/", "replica store", 1),
    ],
}

# Size the picture in pixels
MACRO_FILL = "#ececec"
SPARE_MARK = 7
WIDTH = int(os.environ.get("IMAGE_WIDTH", "900"))
MARGIN = 12
TITLE_BAND = 46
SCALE_BAND = 32
TEXT_ROW = 15
LEGEND_ROW = 36
LEGEND_COLUMN = 330


def fail(message):
    print("layout_image: ERROR:", message)
    sys.exit(1)


# Read the cell list
level = None
source = None
die = None
macros = []
cells = []
with open(os.environ["IMAGE_CELLS"]) as listing:
    for line in listing:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "level":
            level, source = fields[1], fields[2]
        elif fields[0] == "die":
            die = pya.DBox(*[float(value) for value in fields[1:5]])
        elif fields[0] == "cell" and len(fields) == 8:
            box = pya.DBox(*[float(value) for value in fields[4:8]])
            if fields[3] == "BLOCK":
                macros.append((fields[1], fields[2], box))
            else:
                cells.append((fields[1], box))
        else:
            fail("unparsed line: " + line.strip())
if level not in GROUPS or die is None:
    fail("no level or outline in %s (level %s)" % (os.environ["IMAGE_CELLS"], level))
print("layout_image: read %d cells and %d macros of %s" % (len(cells), len(macros), level))

# Sort the standard cells into groups
groups = GROUPS[level]
patterns = [re.compile(pattern) for _, _, _, pattern in groups]
members = [[] for _ in groups]
spare_groups = {}
for name, box in cells:
    for index, pattern in enumerate(patterns):
        if pattern.search(name):
            members[index].append(box)
            break
    else:
        fail("cell %s matches no group" % name)
    match = re.match(r"spare_([^_]+)_", name)
    if match:
        spare_groups.setdefault(match.group(1), []).append(box.center())

# Find the centre of each spare group, and the farthest cell from them all
spare_centres = [pya.DPoint(sum(point.x for point in points) / len(points),
                            sum(point.y for point in points) / len(points))
                 for points in spare_groups.values()]
farthest = 0.0
for name, box in cells:
    if not name.startswith("spare_") and spare_centres:
        centre = box.center()
        farthest = max(farthest, min(centre.distance(point) for point in spare_centres))

# Accept a level without spares only in a build that inserts none
if spare_centres:
    print("layout_image: %d spare groups, farthest cell %.1f um from a group" % (len(spare_centres), farthest))
elif int(os.environ.get("RCH_SPARES") or "0"):
    fail("no spare cells, though RCH_SPARES=1")
else:
    print("layout_image: spare cells: none, insertion off (RCH_SPARES=0)")

# Require cells in every unit; a placed level has no clock tree yet
for group, boxes in zip(groups, members):
    print("layout_image: %6d cells  %s" % (len(boxes), group[0]))
    if not boxes and group not in (SPARES, CLOCK_TREE, REPAIR):
        fail("no cells in group '%s'; the hierarchy names may have changed" % group[0])

# Name the macros and check that every expected one is there
labels = []
for pattern, kind, expected in MACROS[level]:
    found = [macro for macro in macros if re.search(pattern, macro[0])]
    if len(found) != expected:
        fail("%d macros of kind '%s', expected %d" % (len(found), kind, expected))
    for name, master, box in found:
        size = re.search(r"_(\d+x\d+)_", master)
        labels.append((re.sub(r"/u_macro$", "", name).split("/")[-1], kind,
                       "SRAM " + size.group(1) if size else master, box))
if len(labels) != len(macros):
    fail("%d macros have no kind" % (len(macros) - len(labels)))

# Size the canvas: legend below a wide outline, beside a tall one
entries = [(label, "%s, %s cells" % (detail, format(len(boxes), ",")), colour)
           for (label, detail, colour, _), boxes in zip(groups, members)]
spare_index = groups.index(SPARES)
if spare_centres:
    entries[spare_index] = ("spare cells, %d groups" % len(spare_centres),
                            "%d cells, farthest cell %.0f um" % (len(members[spare_index]), farthest), SPARES[2])
else:
    entries[spare_index] = ("spare cells: none", "insertion off (RCH_SPARES=0)", SPARES[2])
legend_beside = die.width() / die.height() < 1.3
if legend_beside:
    scale = die.width() / (WIDTH - 2 * MARGIN - LEGEND_COLUMN - 16)
    below = SCALE_BAND + MARGIN
else:
    scale = die.width() / (WIDTH - 2 * MARGIN)
    legend_rows = math.ceil((len(entries) + 1) / 2)
    below = SCALE_BAND + legend_rows * LEGEND_ROW + MARGIN
canvas = pya.DBox(die.left - MARGIN * scale, die.bottom - below * scale,
                  die.right + (MARGIN + (LEGEND_COLUMN + 16 if legend_beside else 0)) * scale,
                  die.top + TITLE_BAND * scale)
height = int(round(canvas.height() / scale))

# Set up the view: the last layer of the list is painted on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)


def add_layer(number, name, fill, frame, width, solid=True):
    index = layout.layer(number, 0, name)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.name = name
    properties.fill_color = int(fill.lstrip("#"), 16) if fill else 0
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


# Paint the spare groups last, over the cells around them
group_layers = [None] * len(groups)
for index in sorted(range(len(groups)), key=lambda index: groups[index] is SPARES):
    label, _, colour, _ = groups[index]
    frame = "#ffffff" if groups[index] is SPARES else colour
    group_layers[index] = add_layer(10 + index, label, colour, frame, 1)
die_layer = add_layer(1, "outline", None, "#404040", 1, solid=False)
macro_layer = add_layer(2, "macro", MACRO_FILL, MACRO_FILL, 0)
macro_frame = add_layer(3, "macro outline", None, "#000000", 2, solid=False)
text_layer = add_layer(4, "text", "#000000", "#000000", 0)


def write(string, x, y, centred=False):
    text = pya.DText(string, x, y)
    text.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


# Draw the standard cells and the outline, and each spare group as a square
# large enough to see at this scale
for group, layer, boxes in zip(groups, group_layers, members):
    shapes = top.shapes(layer)
    if group is SPARES:
        half = SPARE_MARK * scale / 2
        for centre in spare_centres:
            shapes.insert(pya.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        continue
    for box in boxes:
        shapes.insert(box)
top.shapes(die_layer).insert(die)

# Draw the macros, each named with its instance, kind and master
for name, kind, master, box in labels:
    top.shapes(macro_layer).insert(box)
    top.shapes(macro_frame).insert(box)
    centre = box.center()
    for row, line in enumerate((name, kind, master)):
        write(line, centre.x, centre.y + (1 - row) * TEXT_ROW * scale, centred=True)

# Write the title
variant = os.path.basename(os.path.dirname(source))
stage = os.path.splitext(os.path.basename(source))[0]
write("%s, %s variant, stage %s: cells shaded by unit%s"
      % (level, variant, stage, ", spare groups marked" if spare_centres else ""),
      die.left, die.top + 30 * scale)
write("Generated by flow/layout_image.py from %s; no fill, no power grid"
      % "/".join(source.split("/")[-3:]), die.left, die.top + 13 * scale)

# Draw the scale bar under the outline
span = die.width() / 5
length = max(step for step in (10, 20, 50, 100, 200, 500, 1000, 2000) if step <= span)
bar_y = die.bottom - 18 * scale
top.shapes(text_layer).insert(pya.DBox(die.left, bar_y - 2 * scale, die.left + length, bar_y + 2 * scale))
for end in (die.left, die.left + length):
    top.shapes(text_layer).insert(pya.DBox(end - scale, bar_y - 6 * scale, end + scale, bar_y + 6 * scale))
write("%d um" % length, die.left + length + 8 * scale, bar_y)

# Write the legend with each group's cell count
entries.append(("macro, outlined and named", "%d macros" % len(labels), None))
for index, (label, detail, colour) in enumerate(entries):
    if legend_beside:
        x = die.right + 16 * scale
        y = die.top - (index * LEGEND_ROW + 8) * scale
    else:
        x = die.left + (index % 2) * (canvas.width() / 2 - MARGIN * scale)
        y = die.bottom - (SCALE_BAND + index // 2 * LEGEND_ROW + 8) * scale
    swatch = pya.DBox(x, y - (TEXT_ROW + 6) * scale, x + 14 * scale, y + 6 * scale)
    if index == spare_index and not spare_centres:
        pass
    elif colour:
        top.shapes(group_layers[index]).insert(swatch)
    else:
        top.shapes(macro_layer).insert(swatch)
        top.shapes(macro_frame).insert(swatch)
    write(label, x + 20 * scale, y)
    write(detail, x + 20 * scale, y - TEXT_ROW * scale)

# Save the picture
view.max_hier()
view.save_image_with_options(os.environ["IMAGE_PNG"], WIDTH, height, 0, 2, 0, canvas, False)
print("layout_image: wrote %s, %d x %d pixels, %.2f um a pixel, %d bytes"
      % (os.environ["IMAGE_PNG"], WIDTH, height, scale, os.path.getsize(os.environ["IMAGE_PNG"])))
