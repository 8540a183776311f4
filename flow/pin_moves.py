#!/usr/bin/env python3
# ============================================================================
# pin_moves.py : pin moves against a released pin list
# ============================================================================

import argparse
import collections
import math
import re
import shlex
import sys
import textwrap


class Unreadable(Exception):
    pass


SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "west", "east", "north", "inside")
STREAM_SHARE = 0.6


# ----------------------------------------------------------------------------
# Released pin list
# ----------------------------------------------------------------------------

def read_reference(path):
    with open(path) as file:
        lines = file.read().split("\n")
    release = re.match(r"# Generated from the LEF of release (\S+) \(commit (\w+)\)", lines[0])
    if not release:
        raise Unreadable(f"{path}:1: no release line")
    units = None
    size = None
    pins = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "units" and len(words) == 2:
            units = int(words[1])
        elif units is None:
            raise Unreadable(f"{path}:{number}: a size or pin before the units line")
        elif words[0] == "size" and len(words) == 3:
            size = tuple(round(float(value) * units) for value in words[1:])
        elif words[0] == "pin" and len(words) == 9:
            _, name, direction, use, layer, *box = words
            pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise Unreadable(f"{path}:{number}: pin {name} with two directions or uses")
            pin["shapes"].append((layer, *(round(float(value) * units) for value in box)))
        else:
            raise Unreadable(f"{path}:{number}: line not read: {line.strip()}")
    if units is None or size is None or not pins:
        raise Unreadable(f"{path}: no units, size or pins")
    return {"path": path, "release": release.group(1), "commit": release.group(2),
            "units": units, "size": size, "pins": pins}


# ----------------------------------------------------------------------------
# Hand-off LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro, units):
    with open(path) as file:
        text = file.read()
    database = re.search(r"\n\s*DATABASE MICRONS (\d+) ;", text)
    if not database:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    if int(database.group(1)) % units:
        raise Unreadable(f"{path}: DATABASE MICRONS {database.group(1)} against {units} in the pin list")
    body = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}\b", text, re.S)
    if not body:
        raise Unreadable(f"{path}: no MACRO {macro}")

    def dbu(value):
        return round(float(value) * units)

    origin = (0, 0)
    size = None
    pins = {}
    pin = None
    block = None
    layer = None
    # END alone closes a PORT or OBS block, END NAME closes a pin.
    tokens = re.sub(r"#[^\n]*", "", body.group(1)).replace(";", " ; ").split()
    position = 0
    while position < len(tokens):
        keyword = tokens[position]
        if keyword in ("PORT", "OBS"):
            block = keyword
            layer = None
            position += 1
            continue
        if keyword == "PIN":
            pin = tokens[position + 1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            continue
        if keyword == "END":
            if block:
                block = None
                position += 1
            elif pin is not None and tokens[position + 1] == pin:
                pin = None
                position += 2
            else:
                raise Unreadable(f"{path}: END {tokens[position + 1]} closes no block")
            continue
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1

        if block == "OBS":
            continue
        if block == "PORT":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unreadable(f"{path}: pin {pin} has a RECT that this script does not read")
                pins[pin]["shapes"].append((layer, *(dbu(value) for value in values)))
            else:
                raise Unreadable(f"{path}: pin {pin} has a {words[0]} port statement, which this script does not read")
        elif pin is not None:
            if words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif not (words[0].startswith("ANTENNA") or words[0] == "SHAPE"):
                raise Unreadable(f"{path}: pin {pin} has a {words[0]} statement, which this script does not read")
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "ORIGIN" and len(words) == 3:
            origin = (dbu(words[1]), dbu(words[2]))
        elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            raise Unreadable(f"{path}: macro statement {words[0]}, which this script does not read")
    if size is None or not pins:
        raise Unreadable(f"{path}: macro {macro} without SIZE or pins")
    for name, content in pins.items():
        if not content["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        content["shapes"] = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                             for layer, x1, y1, x2, y2 in content["shapes"]]
    return {"path": path, "size": size, "pins": pins}


# ----------------------------------------------------------------------------
# Layout DEF
# ----------------------------------------------------------------------------

# DEF orientation as a map of a pin's own box into the design, about its
# placement point
def turn(orient, x1, y1, x2, y2):
    corners = {
        "N": (x1, y1, x2, y2),
        "S": (-x2, -y2, -x1, -y1),
        "W": (-y2, x1, -y1, x2),
        "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2),
        "FS": (x1, -y2, x2, -y1),
        "FW": (y1, x1, y2, x2),
        "FE": (-y2, -x2, -y1, -x1),
    }
    if orient not in corners:
        raise Unreadable(f"orientation {orient}")
    return corners[orient]


def read_def(path, units):
    with open(path) as file:
        text = file.read()
    def_units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    header = re.search(r"\nPINS (\d+) ;\n", text)
    end = text.find("\nEND PINS\n", header.end() - 1) if header else -1
    if not def_units or not die or end < 0:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    if int(def_units.group(1)) % units:
        raise Unreadable(f"{path}: UNITS DISTANCE MICRONS {def_units.group(1)} against {units} in the pin list")
    scale = int(def_units.group(1)) // units
    die_x1, die_y1, die_x2, die_y2 = (int(value) for value in die.groups())

    shape_pattern = r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? " \
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    place_pattern = r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
    entries = re.findall(r"^\s*- (.*?);\s*$", text[header.end():end], re.S | re.M)
    pins = {}
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if re.search(r"\+ (POLYGON|VIA)\b", entry):
            raise Unreadable(f"{path}: pin {name} has a polygon or via, which this script does not read")
        shapes = []
        for port in re.split(r"\+ PORT\b", entry):
            layers = re.findall(shape_pattern, port)
            if not layers:
                continue
            place = re.search(place_pattern, port)
            if not place:
                raise Unreadable(f"{path}: pin {name} has a shape without a placement")
            px, py = int(place.group(1)) - die_x1, int(place.group(2)) - die_y1
            for layer, *box in layers:
                x1, y1, x2, y2 = turn(place.group(3), *map(int, box))
                shapes.append((layer, *((value) // scale for value in (px + x1, py + y1, px + x2, py + y2))))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(header.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, {header.group(1)} declared")
    size = ((die_x2 - die_x1) // scale, (die_y2 - die_y1) // scale)
    return {"path": path, "size": size, "pins": pins}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y2 >= height:
        return "north"
    if y1 <= 0:
        return "south"
    if x1 <= 0:
        return "west"
    if x2 >= width:
        return "east"
    return "inside"


# Centre of the box round every shape of a pin
def centre(shapes):
    return ((min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2,
            (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2)


def describe(pins, size):
    rows = {}
    for name, content in pins.items():
        shapes = content["shapes"]
        rows[name] = {
            "edges": sorted({edge_of(shape, *size) for shape in shapes}, key=EDGES.index),
            "layers": sorted({shape[0] for shape in shapes}),
            "centre": centre(shapes),
            "east end": max(shape[3] for shape in shapes),
            "shapes": len(shapes),
            "direction": content["direction"],
            "use": content["use"],
        }
    return rows


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare(reference, new, units):
    old_rows = describe(reference["pins"], reference["size"])
    new_rows = describe(new["pins"], new["size"])
    differences = []

    for name in sorted(set(old_rows) - set(new_rows)):
        differences.append(f"{name}: in release {reference['release']}, missing")
    for name in sorted(set(new_rows) - set(old_rows)):
        differences.append(f"{name}: new, not in release {reference['release']}")

    for name in sorted(set(old_rows) & set(new_rows)):
        old, now = old_rows[name], new_rows[name]
        for field, label in (("edges", "edge"), ("layers", "layer"), ("direction", "direction"), ("use", "use")):
            if now[field] != old[field]:
                was, found = ("/".join(value) if isinstance(value, list) else value for value in (old[field], now[field]))
                differences.append(f"{name}: {label} {found}, {was} in release {reference['release']}")
        if old["use"] not in SUPPLY_USES and now["shapes"] != old["shapes"]:
            differences.append(f"{name}: {now['shapes']} shapes, {old['shapes']} in release {reference['release']}")

    # South order from the west corner, over the pins on the south in both
    def south_order(rows):
        south = [name for name, row in rows.items()
                 if row["use"] not in SUPPLY_USES and row["edges"] == ["south"]
                 and old_rows.get(name, {}).get("edges") == ["south"]
                 and new_rows.get(name, {}).get("edges") == ["south"]]
        return sorted(south, key=lambda name: (rows[name]["centre"][0], name))

    old_order, new_order = south_order(old_rows), south_order(new_rows)
    for place, (was, now) in enumerate(zip(old_order, new_order), 1):
        if was != now:
            differences.append(f"south order: {now} at place {place} from the west corner, "
                               f"where release {reference['release']} has {was}")
            break

    limit = STREAM_SHARE * new["size"][0]
    south_pins = [name for name, row in new_rows.items() if row["use"] not in SUPPLY_USES and "south" in row["edges"]]
    east_end = max((new_rows[name]["east end"] for name in south_pins), default=0)
    for name in sorted(south_pins, key=lambda name: new_rows[name]["centre"][0]):
        if new_rows[name]["east end"] > limit:
            differences.append(f"{name}: south pin ends at x {new_rows[name]['east end'] / units:.3f} um, "
                               f"beyond {STREAM_SHARE:.0%} of the width ({limit / units:.3f} um)")

    for name, row in sorted(new_rows.items()):
        if "north" in row["edges"]:
            differences.append(f"{name}: on the north edge")

    facts = {"old rows": old_rows, "new rows": new_rows, "east end": east_end, "limit": limit}
    return differences, facts


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Columns as title, least width and right alignment, widened to fit
def simple_table(caption, columns, rows):
    columns = [(title, max([width, len(title)] + [len(row[index]) for row in rows]), right)
               for index, (title, width, right) in enumerate(columns)]
    rule = "   " + " ".join("=" * width for _, width, _ in columns)
    lines = [f".. table:: {caption}", "", rule,
             "   " + " ".join(title.ljust(width) for title, width, _ in columns).rstrip(), rule]
    for row in rows:
        cells = [cell.rjust(width) if right else cell.ljust(width) for cell, (_, width, right) in zip(row, columns)]
        lines.append("   " + " ".join(cells).rstrip())
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 80, break_on_hyphens=False, break_long_words=False) + [""]


def section(number, title, underline):
    heading = f"{number} {title}"
    return [heading, underline * len(heading), ""]


def revision_text(number, revision, reference, new, differences, facts, units, release):
    old_rows, new_rows = facts["old rows"], facts["new rows"]
    old_release = reference["release"]

    def um(value):
        return f"{value / units:,.3f}"

    def size_text(size):
        return f"{size[0] / units:,.2f} x {size[1] / units:,.2f} um"

    signals = [name for name in new_rows if name in old_rows and old_rows[name]["use"] not in SUPPLY_USES]
    supplies = sorted(name for name in set(old_rows) | set(new_rows)
                      if (old_rows.get(name) or new_rows[name])["use"] in SUPPLY_USES)

    def order(name):
        row = old_rows[name]
        edge = row["edges"][0]
        along = row["centre"][0] if edge in ("south", "north") else row["centre"][1]
        return (EDGES.index(edge), along, name)

    signals.sort(key=order)
    moves = {}
    for name in signals:
        (x1, y1), (x2, y2) = old_rows[name]["centre"], new_rows[name]["centre"]
        moves[name] = (x2 - x1, y2 - y1, math.hypot(x2 - x1, y2 - y1))

    # Summary
    per_edge = collections.defaultdict(list)
    for name in signals:
        per_edge["/".join(old_rows[name]["edges"])].append(name)
    summary_rows = []
    for edge in sorted(per_edge, key=lambda edge: EDGES.index(edge.split("/")[0])):
        names = per_edge[edge]
        largest = max(names, key=lambda name: (moves[name][2], name))
        pin = f"``{largest}``" if moves[largest][2] > 0 else "none"
        summary_rows.append([edge, str(len(names)), um(moves[largest][2]), pin])
    largest = max(signals, key=lambda name: (moves[name][2], name)) if signals else None

    lines = section(number, f"{revision.capitalize()} revision", "=")
    lines += paragraph(
        f"The ``{revision}`` revision's die is {size_text(new['size'])} in release {release}, against "
        f"{size_text(reference['size'])} in release {old_release} (commit {reference['commit']}). "
        f"Release {old_release}'s pins are read from ``{reference['path']}`` and release {release}'s "
        f"from ``{new['path']}``. Each position is the centre of the pin shape from the lower-left "
        "corner of the die, and each move is the new position less the old.")
    if largest and moves[largest][2] > 0:
        moved_text = f"The largest move is {um(moves[largest][2])} um, of ``{largest}``."
    else:
        moved_text = "No signal pin moves."
    lines += paragraph(f"{moved_text} The signal pins of each edge and their largest move are given "
                       "in the following table.")
    lines += simple_table("Signal pins by edge", [("Edge", 10, False), ("Pins", 5, True),
                                                  ("Largest move (um)", 17, True), ("Pin", 20, False)], summary_rows)

    verdict = "passes" if not differences else f"fails with {len(differences)} differences"
    lines += paragraph(
        f"The south pins end at x = {um(facts['east end'])} um, against {um(facts['limit'])} um for the "
        f"western {STREAM_SHARE:.0%} of the edge. The check of what must not move {verdict}. It holds "
        "the set of pins, each pin's edge, layer, direction and use, the south order from the west "
        f"corner, the south pins within the western {STREAM_SHARE:.0%} of the edge, and no pin on the "
        "north edge.")
    if differences:
        lines += [f"The differences are listed below, {len(differences)} in all.", ""]
        lines += [f"* {line}" for line in differences] + [""]

    # Signal pins
    lines += section(f"{number}.1", "Signal pins", "-")
    lines += paragraph("The signal pins are listed in the following table, the south and north edges "
                       "from west to east and the west and east edges from south to north, in the "
                       f"order of release {old_release}.")
    columns = [("Pin", 4, False), ("Edge", 6, False), ("Layer", 6, False),
               (f"x {old_release}", 10, True), (f"y {old_release}", 10, True),
               (f"x {release}", 10, True), (f"y {release}", 10, True), ("dx (um)", 10, True), ("dy (um)", 10, True)]
    rows = []
    for name in signals:
        old, now = old_rows[name], new_rows[name]
        dx, dy, _ = moves[name]
        edge = "/".join(now["edges"])
        rows.append([f"``{name}``", edge, "/".join(now["layers"]), um(old["centre"][0]), um(old["centre"][1]),
                     um(now["centre"][0]), um(now["centre"][1]), um(dx), um(dy)])
    lines += simple_table("Signal pin moves", columns, rows)

    # Supply pins
    lines += section(f"{number}.2", "Supply pins", "-")
    lines += paragraph("The supply pins are the grid's straps at the die edges. Their count follows "
                       "the die height, so only their edges and layer must stay. They are counted in "
                       "the following table.")
    rows = []
    for name in supplies:
        for edge in EDGES:
            counts = []
            layers = set()
            for pins, size in ((reference["pins"], reference["size"]), (new["pins"], new["size"])):
                shapes = [shape for shape in pins.get(name, {"shapes": []})["shapes"] if edge_of(shape, *size) == edge]
                counts.append(len(shapes))
                layers |= {shape[0] for shape in shapes}
            if any(counts):
                rows.append([f"``{name}``", edge, "/".join(sorted(layers)), str(counts[0]), str(counts[1])])
    lines += simple_table("Supply pin shapes", [("Pin", 8, False), ("Edge", 6, False), ("Layer", 6, False),
                                                (f"Shapes {old_release}", 11, True),
                                                (f"Shapes {release}", 11, True)], rows)
    return lines


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Pin moves of hand-off views against a released pin list")
parser.add_argument("--macro", required=True)
parser.add_argument("--release", required=True, help="release of the new views")
parser.add_argument("--out", required=True, help="reStructuredText table")
parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("NAME", "PINLIST", "LEF_OR_DEF"))
arguments = parser.parse_args()

results = []
try:
    for revision, reference_path, new_path in arguments.revision:
        reference = read_reference(reference_path)
        units = reference["units"]
        if new_path.endswith(".lef"):
            new = read_lef(new_path, arguments.macro, units)
        elif new_path.endswith(".def"):
            new = read_def(new_path, units)
        else:
            raise Unreadable(f"{new_path}: neither a .lef nor a .def file")
        print(f"pin moves: {revision}, {new_path} against release {reference['release']} ({reference_path})")
        differences, facts = compare(reference, new, units)
        results.append((revision, reference, new, differences, facts, units))
except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
    print(f"pin moves: {error}")
    print("pin moves: FAIL, the check could not run")
    sys.exit(2)

# Output
name = arguments.out.rsplit("/", 1)[-1]
old_release = results[0][1]["release"]
title = f"ROMANSH-PDP pin moves from release {old_release} to {arguments.release}"
command = shlex.join(["python3", "flow/pin_moves.py"] + sys.argv[1:])
lines = [
    "..",
    "   " + "=" * 76,
    f"   {name} : pin moves, generated by flow/pin_moves.py",
    "   " + "=" * 76,
    f"   {command}",
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
]
for number, (revision, reference, new, differences, facts, units) in enumerate(results, 1):
    lines += revision_text(number, revision, reference, new, differences, facts, units, arguments.release)
try:
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
except OSError as error:
    print(f"pin moves: {error}")
    print("pin moves: FAIL, the table could not be written")
    sys.exit(2)

failed = False
for revision, reference, new, differences, facts, units in results:
    for line in differences[:20]:
        print(f"pin moves: {revision}: {line}")
    old_rows, new_rows = facts["old rows"], facts["new rows"]
    moved = [math.dist(old_rows[pin]["centre"], new_rows[pin]["centre"])
             for pin in old_rows.keys() & new_rows.keys() if old_rows[pin]["use"] not in SUPPLY_USES]
    largest = max(moved, default=0) / units
    if differences:
        failed = True
        print(f"pin moves: {revision} FAIL, {len(differences)} differences; largest move {largest:.3f} um")
    else:
        print(f"pin moves: {revision} PASS, {len(new_rows)} pins on their edges and layers, south order kept, "
              f"south pins within {STREAM_SHARE:.0%} of the width, none on the north edge; largest move {largest:.3f} um")
print(f"pin moves: table written to {arguments.out}")
sys.exit(1 if failed else 0)
