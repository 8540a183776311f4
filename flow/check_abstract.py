# ============================================================================
# check_abstract.py : hand-off LEF pins against the layout
# ============================================================================

import argparse
import re
import sys


class Unreadable(Exception):
    pass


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


def read_def(path):
    with open(path) as file:
        text = file.read()

    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")

    # Entries begin with a minus sign and end with a semicolon.
    entries = re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.S | re.M)
    pins = {}
    for entry in entries:
        words = entry.split()
        name = words[0].replace("\\", "")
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
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(pins)} pins read, {section.group(1)} declared")
    die_box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), die_box, pins


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro_name, units):
    with open(path) as file:
        text = file.read()
    match = re.search(rf"\nMACRO {re.escape(macro_name)}\n(.*?)\nEND {re.escape(macro_name)}\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no MACRO {macro_name}")
    tokens = re.sub(r"#[^\n]*", "", match.group(1)).split()

    def dbu(value):
        return round(float(value) * units)

    origin = (0, 0)
    size = None
    pins = {}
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
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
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
            position += 1
            continue

        # Statements up to a semicolon
        stop = tokens.index(";", position) if ";" in tokens[position:] else len(tokens)
        words = tokens[position:stop]
        position = stop + 1
        if in_obs:
            continue
        if pin is None:
            if keyword == "ORIGIN":
                origin = (dbu(words[1]), dbu(words[2]))
            elif keyword == "SIZE":
                size = (dbu(words[1]), dbu(words[3]))
        elif not in_port:
            if keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"{path}: pin {pin} has a RECT that this check does not read")
            x1, y1, x2, y2 = (dbu(value) for value in values)
            pins[pin]["shapes"].append((layer, x1, y1, x2, y2))
        else:
            raise Unreadable(f"{path}: pin {pin} has a {keyword} statement, which this check does not read")
    if size is None:
        raise Unreadable(f"{path}: macro {macro_name} has no SIZE")

    # Shapes as placed at 0 0, where the macro's box spans 0 0 to its size
    for name, content in pins.items():
        if not content["shapes"]:
            raise Unreadable(f"{path}: pin {name} has no shape")
        content["shapes"] = shifted(content["shapes"], *origin)
    return size, pins


# ----------------------------------------------------------------------------
# Comparison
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


# Shapes, direction and use of one pin against the pin it should equal, the
# expected shapes moved by dx, dy
def pin_differences(name, expected_pin, found_pin, dx, dy, units, expected_in, found_in):
    differences = []
    expected = shifted(expected_pin["shapes"], dx, dy)
    found = found_pin["shapes"]
    if expected != found:
        missing = [microns(shape, units) for shape in expected if shape not in found]
        extra = [microns(shape, units) for shape in found if shape not in expected]
        differences.append(f"{name}: shapes of {expected_in} not in {found_in} {missing[:3]}, "
                           f"shapes of {found_in} not in {expected_in} {extra[:3]}")
    for field in ("direction", "use"):
        if expected_pin[field] != found_pin[field]:
            differences.append(f"{name}: {field} {found_pin[field]} in {found_in}, {expected_pin[field]} in {expected_in}")
    return differences


# Placed at 0 0, the LEF's shapes count from the die's lower left corner.
def lef_against_def(lef_path, def_path, macro):
    units, die, def_pins = read_def(def_path)
    size, lef_pins = read_lef(lef_path, macro, units)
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

    edges = {}
    for content in lef_pins.values():
        for shape in content["shapes"]:
            edge = edge_of(shape, *size)
            edges[edge] = edges.get(edge, 0) + 1
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    print(f"abstract: {lef_path} against {def_path}")
    print(f"abstract: {len(lef_pins)} pins in the LEF, {len(def_pins)} in the DEF; shapes by edge: {summary}")
    return differences


# The north revision is the base less a strip along the north edge. Its pins
# keep their design coordinates, so the LEF shift between the two is the
# move of the die's lower left corner, and the strip is the height lost.
def north_against_base(base_lef, north_lef, base_def, north_def, macro):
    units, base_die, _ = read_def(base_def)
    north_units, north_die, _ = read_def(north_def)
    if north_units != units:
        raise Unreadable("the two DEFs have different units")
    base_size, base_pins = read_lef(base_lef, macro, units)
    north_size, north_pins = read_lef(north_lef, macro, units)

    dx = base_die[0] - north_die[0]
    dy = base_die[1] - north_die[1]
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
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Hand-off LEF pins against the layout")
parser.add_argument("--macro", required=True)
commands = parser.add_subparsers(dest="command", required=True)
own = commands.add_parser("def", help="LEF against the DEF of the same layout")
own.add_argument("lef")
own.add_argument("def_file")
north = commands.add_parser("north", help="north revision LEF against the base's")
north.add_argument("base_lef")
north.add_argument("north_lef")
north.add_argument("base_def")
north.add_argument("north_def")
arguments = parser.parse_args()

try:
    if arguments.command == "def":
        differences = lef_against_def(arguments.lef, arguments.def_file, arguments.macro)
    else:
        differences = north_against_base(arguments.base_lef, arguments.north_lef,
                                         arguments.base_def, arguments.north_def, arguments.macro)
except (OSError, Unreadable, ValueError) as error:
    print(f"abstract: {error}")
    print("abstract: FAIL, the check could not run")
    sys.exit(2)

for line in differences[:20]:
    print(f"abstract: {line}")
if differences:
    print(f"abstract: FAIL, {len(differences)} differences")
    sys.exit(1)
print("abstract: PASS, every pin matches in place, size and layer")
