# ============================================================================
# check_abstract.py : hand-off LEF against the layout and release 1.0
# ============================================================================

import argparse
import collections
import hashlib
import math
import re
import shlex
import sys


class Unreadable(Exception):
    pass


SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
GRID_LAYER = "met5"


# ----------------------------------------------------------------------------
# DEF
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


def def_section(text, path, name):
    header = re.search(rf"\n{name} (\d+) ;\n", text)
    end = text.find(f"\nEND {name}\n", header.end() - 1) if header else -1
    if end < 0:
        raise Unreadable(f"{path}: no {name} section")
    return int(header.group(1)), text[header.end():end]


def read_def(path):
    with open(path) as file:
        text = file.read()

    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    declared, section = def_section(text, path, "PINS")

    # Entries begin with a minus sign and end with a semicolon.
    entries = re.findall(r"^\s*- (.*?);\s*$", section, re.S | re.M)
    pins = {}
    for entry in entries:
        words = entry.split()
        name = words[0].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        ports = re.split(r"\+ PORT\b", entry)
        for port in ports:
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                continue
            if re.search(r"\+ (POLYGON|VIA)\b", port):
                raise Unreadable(f"{path}: pin {name} has a polygon or via, which this check does not read")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Unreadable(f"{path}: pin {name} has a shape without a placement")
            px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, *box in layers:
                x1, y1, x2, y2 = turn(orient, *map(int, box))
                shapes.append((layer, px + x1, py + y1, px + x2, py + y2))
        if not shapes:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        pins[name] = {
            "net": net.group(1).replace("\\", "") if net else name,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if len(pins) != declared:
        raise Unreadable(f"{path}: {len(pins)} pins read, {declared} declared")
    die_box = tuple(int(value) for value in die.groups())
    return {"path": path, "text": text, "units": int(units.group(1)), "die": die_box, "pins": pins}


# Cell pins on each of the named nets, and the count of regular wires on the
# grid layer
def read_nets(layout, wanted):
    declared, section = def_section(layout["text"], layout["path"], "NETS")
    entries = re.split(r"\n\s*- ", "\n" + section)[1:]
    if len(entries) != declared:
        raise Unreadable(f"{layout['path']}: {len(entries)} nets read, {declared} declared")
    cells = {}
    for entry in entries:
        head = re.split(r"\s\+\s|\s;", entry, maxsplit=1)[0]
        name = head.split()[0].replace("\\", "")
        if name in wanted:
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            cells[name] = [connection for connection in connections if connection[0] != "PIN"]
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Unreadable(f"{layout['path']}: pin nets {missing[:3]} not in NETS")
    grid_wires = len(re.findall(rf"(?:ROUTED|FIXED|COVER|NEW) {GRID_LAYER}\b", section))
    return cells, grid_wires


def read_vias(layout, layer):
    path = layout["path"]
    try:
        _, section = def_section(layout["text"], path, "VIAS")
    except Unreadable:
        return {}
    vias = {}
    for entry in re.findall(r"^\s*- (.*?);\s*$", section, re.S | re.M):
        name = entry.split()[0]
        fields = {}
        for field in re.split(r"\s\+\s", " " + entry)[1:]:
            words = field.split()
            fields.setdefault(words[0], []).append(words[1:])
        if "POLYGON" in fields or "PATTERN" in fields:
            raise Unreadable(f"{path}: via {name} has a polygon or cut pattern, which this check does not read")

        # Generated vias: cut array, enclosure each side, then origin and offset
        if "VIARULE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"][0])
            bottom, _, top = fields["LAYERS"][0]
            space_x, space_y = map(int, fields["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"][0])
            rows, columns = map(int, fields.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = map(int, fields.get("ORIGIN", [["0", "0"]])[0])
            offsets = list(map(int, fields.get("OFFSET", [["0", "0", "0", "0"]])[0]))
            half_width = (columns * cut_x + (columns - 1) * space_x) / 2
            half_height = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = []
            if bottom == layer:
                x, y = origin_x + offsets[0], origin_y + offsets[1]
                shapes.append((x - half_width - bottom_x, y - half_height - bottom_y,
                               x + half_width + bottom_x, y + half_height + bottom_y))
            if top == layer:
                x, y = origin_x + offsets[2], origin_y + offsets[3]
                shapes.append((x - half_width - top_x, y - half_height - top_y,
                               x + half_width + top_x, y + half_height + top_y))
        else:
            shapes = []
            for words in fields.get("RECT", []):
                if words[1] == "MASK":
                    words = [words[0]] + words[3:]
                numbers = [int(word) for word in words[1:] if word not in "()"]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: via {name} has a RECT that this check does not read")
                if words[0] == layer:
                    shapes.append(tuple(numbers))
        vias[name] = shapes
    return vias


# Shapes of the special nets on one layer: wires, vias and rectangles.
# Special wires end flush with their end points, as DEF defines them.
def special_shapes(layout, layer):
    path = layout["path"]
    vias = read_vias(layout, layer)
    _, section = def_section(layout["text"], path, "SPECIALNETS")
    tokens = section.split()
    shapes = []
    counts = collections.Counter()
    position = 0
    while position < len(tokens):
        token = tokens[position]
        statement = token == "NEW" or (position > 0 and tokens[position - 1] == "+")
        if statement and token in ("SHIELD", "POLYGON", "VIA"):
            raise Unreadable(f"{path}: special net {token} statement, which this check does not read")
        if statement and token == "RECT":
            numbers = [int(word) for word in tokens[position + 2:position + 10] if word not in "()"]
            if len(numbers) != 4:
                raise Unreadable(f"{path}: special net RECT that this check does not read")
            if tokens[position + 1] == layer:
                shapes.append(tuple(numbers))
                counts["rectangles"] += 1
            position += 10
            continue
        if not (statement and token in ("ROUTED", "FIXED", "COVER", "NEW")):
            position += 1
            continue

        # One path: layer, width, options, points and vias
        wire_layer, width = tokens[position + 1], int(tokens[position + 2])
        position += 3
        points = []
        while position < len(tokens):
            token = tokens[position]
            if token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif token == "(":
                close = tokens.index(")", position)
                x, y = tokens[position + 1], tokens[position + 2]
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
                position = close + 1
            elif token in ("+", "NEW", ";"):
                break
            else:
                if token not in vias:
                    raise Unreadable(f"{path}: via {token} is not in the VIAS section")
                if not points or tokens[position + 1] == "DO":
                    raise Unreadable(f"{path}: via {token} without a point, or in an array")
                x, y = points[-1]
                for x1, y1, x2, y2 in vias[token]:
                    shapes.append((x + x1, y + y1, x + x2, y + y2))
                    counts["via pads"] += 1
                position += 1
        if wire_layer != layer:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise Unreadable(f"{path}: diagonal special wire on {layer}")
            half = width / 2
            if y1 == y2:
                shapes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                shapes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            counts["wires"] += 1
    return shapes, counts


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro_name, units=None):
    with open(path) as file:
        text = file.read()
    if units is None:
        database = re.search(r"\n\s*DATABASE MICRONS (\d+) ;", text)
        if not database:
            raise Unreadable(f"{path}: no DATABASE MICRONS")
        units = int(database.group(1))
    match = re.search(rf"\nMACRO {re.escape(macro_name)}\n(.*?)\nEND {re.escape(macro_name)}\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no MACRO {macro_name}")
    tokens = re.sub(r"#[^\n]*", "", match.group(1)).split()

    def dbu(value):
        return round(float(value) * units)

    def rectangle(words, owner):
        values = words[1:]
        if values and values[0] == "MASK":
            values = values[2:]
        if layer is None or len(values) != 4:
            raise Unreadable(f"{path}: {owner} has a RECT that this check does not read")
        return (layer, *(dbu(value) for value in values))

    origin = (0, 0)
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_port = False
    in_obs = False
    layer = None
    position = 0
    while position < len(tokens):
        keyword = tokens[position]

        # Blocks without a semicolon
        if keyword == "PIN":
            pin = tokens[position + 1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
            position += 2
            continue
        if keyword == "END":
            following = tokens[position + 1] if position + 1 < len(tokens) else None
            if pin is not None and following == pin and not in_port:
                pin = None
                position += 2
            elif in_port:
                in_port = False
                position += 1
            elif in_obs:
                in_obs = False
                position += 1
            else:
                raise Unreadable(f"{path}: END {following} closes no block")
            continue
        if keyword == "PORT":
            in_port = True
            layer = None
            position += 1
            continue
        if keyword == "OBS":
            in_obs = True
            layer = None
            position += 1
            continue

        # Statements up to a semicolon
        stop = tokens.index(";", position) if ";" in tokens[position:] else len(tokens)
        words = tokens[position:stop]
        position = stop + 1
        if in_obs:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                obstructions.append(rectangle(words, "OBS"))
            else:
                raise Unreadable(f"{path}: OBS has a {keyword} statement, which this check does not read")
        elif pin is None:
            if keyword == "ORIGIN":
                origin = (dbu(words[1]), dbu(words[2]))
            elif keyword == "SIZE":
                size = (dbu(words[1]), dbu(words[3]))
        elif not in_port:
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "ANTENNAMODEL":
                pins[pin]["antenna"].append((keyword, words[1], None))
            elif keyword.startswith("ANTENNA"):
                if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                    raise Unreadable(f"{path}: pin {pin} has an {keyword} statement that this check does not read")
                pins[pin]["antenna"].append((keyword, float(words[1]), words[3] if len(words) == 4 else None))
            elif keyword != "SHAPE":
                raise Unreadable(f"{path}: pin {pin} has a {keyword} statement, which this check does not read")
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            pins[pin]["shapes"].append(rectangle(words, f"pin {pin}"))
        else:
            raise Unreadable(f"{path}: pin {pin} has a {keyword} statement, which this check does not read")
    if size is None:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")

    # Shapes as placed at 0 0, where the macro's box spans 0 0 to its size
    for name, content in pins.items():
        if not content["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        content["shapes"] = shifted(content["shapes"], *origin)
    return {"units": units, "size": size, "pins": pins, "obstructions": shifted(obstructions, *origin)}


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


def shifted(shapes, dx, dy):
    return sorted((layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy) for layer, x1, y1, x2, y2 in shapes)


def microns(shape, units):
    layer, *box = shape
    return f"{layer} ({' '.join(f'{value / units:.3f}' for value in box)})"


# A part of the target box outside every given box, or None when the boxes
# cover it. Each strip between two box edges in x is closed in y.
def uncovered(target, boxes):
    x1, y1, x2, y2 = target
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2))
               for a, b, c, d in boxes if a < x2 and c > x1 and b < y2 and d > y1]
    edges = sorted({x1, x2} | {box[0] for box in clipped} | {box[2] for box in clipped})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                return (left, reach, right, low)
            reach = max(reach, high)
        if reach < y2:
            return (left, reach, right, y2)
    return None


# ----------------------------------------------------------------------------
# Pins against the layout
# ----------------------------------------------------------------------------

# Shapes, direction and use of one pin against the pin it should equal, the
# expected shapes moved by dx, dy
def pin_differences(name, expected_pin, found_pin, dx, dy, units, expected_in, found_in):
    differences = []
    expected = shifted(expected_pin["shapes"], dx, dy)
    found = found_pin["shapes"]
    if expected != found:
        missing = [microns(shape, units) for shape in expected if shape not in found]
        extra = [microns(shape, units) for shape in found if shape not in expected]
        if missing or extra:
            differences.append(f"{name}: shapes of {expected_in} not in {found_in} {missing[:3]}, "
                               f"shapes of {found_in} not in {expected_in} {extra[:3]}")
        else:
            differences.append(f"{name}: {len(expected)} shapes in {expected_in}, {len(found)} in {found_in}")
    for field in ("direction", "use"):
        if expected_pin[field] != found_pin[field]:
            differences.append(f"{name}: {field} {found_pin[field]} in {found_in}, {expected_pin[field]} in {expected_in}")
    return differences


def pins_against_def(abstract, layout):
    units, die, def_pins = layout["units"], layout["die"], layout["pins"]
    size, lef_pins = abstract["size"], abstract["pins"]
    width, height = die[2] - die[0], die[3] - die[1]
    dx, dy = -die[0], -die[1]

    differences = []
    if size != (width, height):
        differences.append(f"SIZE {size[0] / units} BY {size[1] / units}, die {width / units} by {height / units}")
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            differences.append(f"{name}: in the DEF, not in the LEF")
            continue
        if name not in def_pins:
            differences.append(f"{name}: in the LEF, not in the DEF")
            continue
        differences += pin_differences(name, def_pins[name], lef_pins[name], dx, dy, units, "the DEF", "the LEF")

    edges = collections.Counter(edge_of(shape, *size) for content in lef_pins.values() for shape in content["shapes"])
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    print(f"abstract: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF; shapes by edge: {summary}")
    return differences


# ----------------------------------------------------------------------------
# Antenna figures
# ----------------------------------------------------------------------------

# Every signal pin needs metal area on its own layer. An input adds its gate
# area and the maximum ratios, an output its drain diffusion area.
def antenna_differences(abstract, layout):
    signal_pins = {name: content for name, content in abstract["pins"].items()
                   if content["use"] not in ("POWER", "GROUND")}
    nets = {name: layout["pins"][name]["net"] for name in signal_pins if name in layout["pins"]}
    cells = layout["cells"]

    required = {
        "INPUT": ("ANTENNAGATEAREA", "ANTENNAMAXAREACAR"),
        "OUTPUT": ("ANTENNADIFFAREA",),
        "INOUT": ("ANTENNAGATEAREA", "ANTENNADIFFAREA"),
    }
    differences = []
    counted = collections.Counter()
    unconnected = []
    for name, content in sorted(signal_pins.items()):
        direction = content["direction"]
        if direction not in required:
            differences.append(f"{name}: direction {direction}, antenna figures not judged")
            continue
        figures = {keyword: (value, layer) for keyword, value, layer in content["antenna"]}

        # A pin whose net reaches no cell in the layout (htrans[0] in release
        # 1.0) has no gate or diffusion behind it, and the abstract writes no
        # figures for it. Figures written for it are still judged.
        if name in nets and not cells[nets[name]] and not figures:
            unconnected.append(name)
            continue

        pin_layers = {shape[0] for shape in content["shapes"]}
        metal_layers = {layer for keyword, _, layer in content["antenna"] if keyword == "ANTENNAPARTIALMETALAREA"}
        if not pin_layers & metal_layers:
            differences.append(f"{name}: {direction} without ANTENNAPARTIALMETALAREA on its layer "
                               f"{'/'.join(sorted(pin_layers))}")
        for keyword in required[direction]:
            if keyword not in figures:
                differences.append(f"{name}: {direction} without {keyword}")
            elif not figures[keyword][0] > 0:
                differences.append(f"{name}: {keyword} {figures[keyword][0]}")
        counted[direction] += 1
    summary = ", ".join(f"{count} {direction.lower()}s" for direction, count in sorted(counted.items()))
    print(f"abstract: antenna figures read on {summary}; pins on no cell, without figures: "
          f"{', '.join(unconnected) if unconnected else 'none'}")
    return differences


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# Signal layers are blocked over the whole block. The grid layer must be
# blocked, or a pin, over every grid shape of the layout and carry no signal.
def obstruction_differences(abstract, layout):
    units = layout["units"]
    width, height = abstract["size"]
    dx, dy = -layout["die"][0], -layout["die"][1]
    differences = []

    def blocked(layer):
        boxes = [tuple(box) for obstruction_layer, *box in abstract["obstructions"] if obstruction_layer == layer]
        boxes += [tuple(box) for content in abstract["pins"].values()
                  for pin_layer, *box in content["shapes"] if pin_layer == layer]
        return boxes

    def box_text(box):
        return f"({' '.join(f'{value / units:.3f}' for value in box)})"

    for layer in SIGNAL_LAYERS:
        gap = uncovered((0, 0, width, height), blocked(layer))
        if gap:
            differences.append(f"OBS: {layer} open at {box_text(gap)}")

    grid, counts = special_shapes(layout, GRID_LAYER)
    if not grid:
        differences.append(f"OBS: the DEF has no {GRID_LAYER} grid shape to compare")
    grid_blocks = blocked(GRID_LAYER)
    open_shapes = 0
    for x1, y1, x2, y2 in grid:
        gap = uncovered((x1 + dx, y1 + dy, x2 + dx, y2 + dy), grid_blocks)
        if gap:
            open_shapes += 1
            if open_shapes <= 3:
                differences.append(f"OBS: {GRID_LAYER} grid shape open at {box_text(gap)}")
    if open_shapes:
        differences.append(f"OBS: {open_shapes} of {len(grid)} {GRID_LAYER} grid shapes not blocked")

    for name, content in sorted(abstract["pins"].items()):
        if content["use"] not in ("POWER", "GROUND") and any(shape[0] == GRID_LAYER for shape in content["shapes"]):
            differences.append(f"{name}: signal pin on {GRID_LAYER}")
    grid_wires = layout["grid wires"]
    if grid_wires:
        differences.append(f"{grid_wires} regular net paths on {GRID_LAYER}, which carries the grid only")

    whole = "whole block" if not uncovered((0, 0, width, height), grid_blocks) else "grid shapes only"
    found = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    print(f"abstract: obstructions of {', '.join(SIGNAL_LAYERS)} checked over {width / units:.3f} x "
          f"{height / units:.3f} um; {GRID_LAYER} blocked over the {whole}, against {found} of the grid")
    return differences


def lef_against_def(lef_path, def_path, macro):
    layout = read_def(def_path)
    abstract = read_lef(lef_path, macro, layout["units"])
    pin_nets = {content["net"] for content in layout["pins"].values() if content["use"] not in ("POWER", "GROUND")}
    layout["cells"], layout["grid wires"] = read_nets(layout, pin_nets)
    print(f"abstract: {lef_path} against {def_path}")
    differences = pins_against_def(abstract, layout)
    differences += antenna_differences(abstract, layout)
    differences += obstruction_differences(abstract, layout)
    return differences


# ----------------------------------------------------------------------------
# North revision against the base
# ----------------------------------------------------------------------------

# The north revision is the base less a strip along the north edge. Its pins
# keep their design coordinates, so the LEF shift between the two is the
# move of the die's lower left corner, and the strip is the height lost.
def north_against_base(base_lef, north_lef, base_def, north_def, macro):
    base_layout = read_def(base_def)
    north_layout = read_def(north_def)
    units = base_layout["units"]
    if north_layout["units"] != units:
        raise Unreadable("the two DEFs have different units")
    base = read_lef(base_lef, macro, units)
    north = read_lef(north_lef, macro, units)
    base_size, base_pins = base["size"], base["pins"]
    north_size, north_pins = north["size"], north["pins"]

    dx = base_layout["die"][0] - north_layout["die"][0]
    dy = base_layout["die"][1] - north_layout["die"][1]
    strip = base_size[1] - north_size[1]
    print(f"abstract: {north_lef} against {base_lef}")
    print(f"abstract: north edge lower by {strip / units:.3f} um, pin shift x {dx / units:.3f} um, y {dy / units:.3f} um")

    differences = []
    if north_size[0] != base_size[0]:
        differences.append(f"width {north_size[0] / units} um in the north revision, {base_size[0] / units} um in the base")
    if strip <= 0:
        differences.append(f"the north revision is not shorter than the base ({strip / units} um)")
    compared = {"south": 0, "west": 0, "east": 0}
    for name, content in sorted(base_pins.items()):
        edges = {edge_of(shape, *base_size) for shape in content["shapes"]}
        if edges - set(compared):
            differences.append(f"{name}: base shapes on the {', '.join(sorted(edges - set(compared)))} edge")
            continue
        for edge in edges:
            compared[edge] += 1
        if name not in north_pins:
            differences.append(f"{name}: missing in the north revision")
            continue
        differences += pin_differences(name, content, north_pins[name], dx, dy, units, "the base", "the north revision")
    for name, content in sorted(north_pins.items()):
        if name not in base_pins:
            differences.append(f"{name}: in the north revision, not in the base")
        for shape in content["shapes"]:
            if edge_of(shape, *north_size) not in compared:
                differences.append(f"{name}: north revision shape {microns(shape, units)} on the {edge_of(shape, *north_size)} edge")
    print(f"abstract: {len(base_pins)} base pins, {len(north_pins)} north pins; compared south {compared['south']}, "
          f"west {compared['west']}, east {compared['east']}")
    return differences


# ----------------------------------------------------------------------------
# Pin reference of a release
# ----------------------------------------------------------------------------

def write_reference(lef_path, output_path, macro, release, commit):
    abstract = read_lef(lef_path, macro)
    units = abstract["units"]
    digits = max(0, math.ceil(math.log10(units)))

    def number(value):
        return f"{value / units:.{digits}f}"

    command = shlex.join(["python3", "flow/check_abstract.py"] + sys.argv[1:])
    with open(lef_path, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    lines = [
        f"# Generated from the LEF of release {release} (commit {commit}) by: {command}",
        f"# LEF sha256 {digest}",
        "# Pin shapes in um at the macro origin: pin name direction use layer x1 y1 x2 y2",
        f"units {units}",
        f"size {number(abstract['size'][0])} {number(abstract['size'][1])}",
    ]
    for name, content in sorted(abstract["pins"].items()):
        for layer, *box in content["shapes"]:
            lines.append(f"pin {name} {content['direction']} {content['use']} {layer} "
                         f"{' '.join(number(value) for value in box)}")
    with open(output_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    shapes = sum(len(content["shapes"]) for content in abstract["pins"].values())
    print(f"abstract: {len(abstract['pins'])} pins, {shapes} shapes of {lef_path} written to {output_path}")


def read_reference(path):
    units = None
    size = None
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif units is None:
                raise Unreadable(f"{path}:{number}: a shape or size before the units line")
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
    for content in pins.values():
        content["shapes"].sort()
    return units, size, pins


def lef_against_reference(lef_path, reference_path, macro):
    units, size, reference_pins = read_reference(reference_path)
    abstract = read_lef(lef_path, macro)
    if abstract["units"] != units:
        abstract = read_lef(lef_path, macro, units)
    lef_pins = abstract["pins"]
    print(f"abstract: {lef_path} against {reference_path}")

    differences = []
    if abstract["size"] != size:
        differences.append(f"SIZE {abstract['size'][0] / units} BY {abstract['size'][1] / units}, "
                           f"{size[0] / units} by {size[1] / units} in the reference")
    for name in sorted(set(reference_pins) | set(lef_pins)):
        if name not in lef_pins:
            differences.append(f"{name}: in the reference, not in the LEF")
        elif name not in reference_pins:
            differences.append(f"{name}: in the LEF, not in the reference")
        else:
            differences += pin_differences(name, reference_pins[name], lef_pins[name], 0, 0, units,
                                           "the reference", "the LEF")
    shapes = sum(len(content["shapes"]) for content in reference_pins.values())
    print(f"abstract: {len(lef_pins)} pins in the LEF, {len(reference_pins)} pins and {shapes} shapes in the reference")
    return differences


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Hand-off LEF against the layout and a released pin reference")
parser.add_argument("--macro", required=True)
commands = parser.add_subparsers(dest="command", required=True)
own = commands.add_parser("def", help="pins, antenna figures and obstructions against the DEF of the same layout")
own.add_argument("lef")
own.add_argument("def_file")
north = commands.add_parser("north", help="north revision LEF pins against the base's")
north.add_argument("base_lef")
north.add_argument("north_lef")
north.add_argument("base_def")
north.add_argument("north_def")
reference = commands.add_parser("reference", help="write the pin reference of a released LEF")
reference.add_argument("--release", required=True)
reference.add_argument("--commit", required=True)
reference.add_argument("lef")
reference.add_argument("output")
compare = commands.add_parser("compare", help="LEF pins against a released pin reference")
compare.add_argument("lef")
compare.add_argument("reference")
arguments = parser.parse_args()

passed = {
    "def": "pins, antenna figures and obstructions agree with the layout",
    "north": "every pin matches in place, size and layer",
    "compare": "every pin equals the reference in name, layer, shape and count",
}
try:
    if arguments.command == "reference":
        write_reference(arguments.lef, arguments.output, arguments.macro, arguments.release, arguments.commit)
        sys.exit(0)
    if arguments.command == "def":
        differences = lef_against_def(arguments.lef, arguments.def_file, arguments.macro)
    elif arguments.command == "north":
        differences = north_against_base(arguments.base_lef, arguments.north_lef,
                                         arguments.base_def, arguments.north_def, arguments.macro)
    else:
        differences = lef_against_reference(arguments.lef, arguments.reference, arguments.macro)
except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
    print(f"abstract: {error}")
    print("abstract: FAIL, the check could not run")
    sys.exit(2)

for line in differences[:20]:
    print(f"abstract: {line}")
if differences:
    print(f"abstract: FAIL, {len(differences)} differences")
    sys.exit(1)
print(f"abstract: PASS, {passed[arguments.command]}")
