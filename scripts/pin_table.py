#!/usr/bin/python3
# Port table from a final DEF

import argparse
import os
import re
import sys

EDGES = ("west", "south", "east", "north")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def statements(stream, line_number):
    # Yield each statement of a section as its tokens, with the line it starts on
    tokens = []
    start = None
    for line in stream:
        line_number += 1
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            return
        if start is None:
            start = line_number
        for word in words:
            if word == ";":
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(word)
    fail("the DEF ends inside a section")


def transform(rect, origin, orient):
    # Place a pin shape, given relative to the pin's origin, in die coordinates
    x, y = origin
    (x1, y1), (x2, y2) = rect
    mapping = {
        "N": lambda dx, dy: (dx, dy),
        "S": lambda dx, dy: (-dx, -dy),
        "W": lambda dx, dy: (-dy, dx),
        "E": lambda dx, dy: (dy, -dx),
        "FN": lambda dx, dy: (-dx, dy),
        "FS": lambda dx, dy: (dx, -dy),
        "FW": lambda dx, dy: (-dy, -dx),
        "FE": lambda dx, dy: (dy, dx),
    }
    if orient not in mapping:
        fail(f"unknown orientation {orient}")
    corners = [mapping[orient](dx, dy) for dx, dy in ((x1, y1), (x2, y2))]
    xs = [x + dx for dx, _ in corners]
    ys = [y + dy for _, dy in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError("point expected")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(tokens):
    # Read one pin: its name, direction, use and the shapes of each port
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = tokens[index]
            first, index = parse_point(tokens, index + 1)
            second, index = parse_point(tokens, index)
            port["shapes"].append((layer, (first, second)))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise ValueError(f"{key} before any shape")
            port["origin"], index = parse_point(tokens, index)
            port["orient"] = tokens[index]
            index += 1
        else:
            raise ValueError(f"unsupported pin attribute '{key}'")
    return pin


def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    with open(path) as stream:
        line_number = 0
        for line in stream:
            line_number += 1
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    fail(f"line {line_number}: only a rectangular DIEAREA is supported")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif words[0] == "PINS":
                declared = int(words[1])
                for start, tokens in statements(stream, line_number):
                    if tokens[0] != "-":
                        fail(f"line {start}: pin statement expected")
                    try:
                        pins.append(parse_pin(tokens))
                    except (ValueError, IndexError) as error:
                        fail(f"line {start}: {error}")
                break
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if die is None:
        fail(f"no DIEAREA in {path}")
    if declared is None:
        fail(f"no PINS section in {path}")
    if declared != len(pins):
        fail(f"PINS declares {declared} pins and {len(pins)} were read")
    return units, die, pins


def shapes_in_die(pin):
    for port in pin["ports"]:
        if port["origin"] is None:
            fail(f"pin {pin['name']} has a port without a placement")
        if not port["shapes"]:
            fail(f"pin {pin['name']} has a port without shapes")
        yield [(layer, transform(rect, port["origin"], port["orient"])) for layer, rect in port["shapes"]]


def touched_edges(box, die):
    x1, y1, x2, y2 = box
    touches = {
        "west": x1 <= die[0],
        "south": y1 <= die[1],
        "east": x2 >= die[2],
        "north": y2 >= die[3],
    }
    return [edge for edge in EDGES if touches[edge]]


def along(edge, box):
    # Span of a shape along the edge that it lies on
    x1, y1, x2, y2 = box
    return (x1, x2) if edge in ("south", "north") else (y1, y2)


def microns(value, units):
    return f"{value / units:,.2f}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def signal_rows(pins, die, units):
    rows = []
    for pin in pins:
        for shapes in shapes_in_die(pin):
            layers = sorted({layer for layer, _ in shapes})
            boxes = [box for _, box in shapes]
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            edges = touched_edges(box, die)
            if len(edges) != 1:
                fail(f"pin {pin['name']} touches {len(edges)} die edges, expected one")
            edge = edges[0]
            low, high = along(edge, box)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            position = centre[0] if edge in ("south", "north") else centre[1]
            rows.append((EDGES.index(edge), position, natural_key(pin["name"]), [
                f"``{pin['name']}``",
                pin["direction"].lower(),
                edge,
                ", ".join(layers),
                f"{microns(centre[0], units)}, {microns(centre[1], units)}",
                microns(high - low, units),
            ]))
    return [row for *_, row in sorted(rows, key=lambda row: row[:3])]


def supply_rows(pins, die, units):
    rows = []
    for pin in sorted(pins, key=lambda pin: natural_key(pin["name"])):
        feeds = {}
        for shapes in shapes_in_die(pin):
            for layer, box in shapes:
                for edge in touched_edges(box, die):
                    feeds.setdefault((layer, edge), []).append(along(edge, box))
        if not feeds:
            fail(f"supply pin {pin['name']} reaches no die edge")
        for layer, edge in sorted(feeds, key=lambda key: (key[0], EDGES.index(key[1]))):
            # Merge overlapping shapes into one feed point each
            merged = []
            for low, high in sorted(feeds[(layer, edge)]):
                if merged and low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            widths = sorted({high - low for low, high in merged})
            rows.append([
                f"``{pin['name']}``",
                pin["use"].lower(),
                layer,
                edge,
                str(len(merged)),
                ", ".join(microns(width, units) for width in widths),
                f"{microns(merged[0][0], units)} to {microns(merged[-1][1], units)}",
            ])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the port table of a block from its DEF as reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("--run", help="name of the run that wrote the DEF")
    parser.add_argument("--output", help="file to write (default: standard output)")
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_file}", file=sys.stderr)
    if not os.path.isfile(args.def_file):
        fail(f"no DEF at {args.def_file}")
    units, die, pins = read_def(args.def_file)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    width = microns(die[2] - die[0], units)
    height = microns(die[3] - die[1], units)
    print(f"pin_table: die {width} x {height} um, {len(signals)} signal and {len(supplies)} supply pins", file=sys.stderr)

    source = args.def_file + (f" of run {args.run}" if args.run else "")
    lines = [f".. Generated by scripts/pin_table.py from {source}. Do not edit.", ""]
    origin = f" in run {args.run}" if args.run else ""
    lines += list_table(
        f"Signal ports{origin}, die {width} x {height} um",
        ["Port", "Direction", "Edge", "Layer", "Centre x, y (um)", "Width (um)"],
        signal_rows(signals, die, units))
    lines.append("")
    lines += list_table(
        f"Supply pins at the die edges{origin}",
        ["Pin", "Use", "Layer", "Edge", "Shapes at the edge", "Width (um)", "Span along the edge (um)"],
        supply_rows(supplies, die, units))
    text = "\n".join(lines) + "\n"

    if args.output:
        temporary = args.output + ".new"
        with open(temporary, "w") as stream:
            stream.write(text)
        os.replace(temporary, args.output)
        print(f"pin_table: wrote {args.output}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
