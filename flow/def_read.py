# ============================================================================
# def_read.py : the parts of a DEF and a LEF that the project's scripts read
# ============================================================================
#
# Each reader stops the calling script, naming it, when its section is
# missing or an entry does not parse. Places and wiring are in DEF units.

import re
import sys

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}

# A spare cell of any kind but a tie
SPARE = re.compile(r"spare_\w+_\d+_(?!tie)")


def read_text(path):
    with open(path) as file:
        return file.read()


def section(text, name, path, tool):
    # The body of a COMPONENTS or NETS section, as a match of group 1
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"{tool}: no {name} in {path}")
    return match


def units(text, path, tool):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{tool}: no UNITS in {path}")
    return int(match.group(1))


def components(text, path, tool):
    # {name: (master, (x, y) or None)}, names as the DEF writes them
    cells = {}
    for entry in section(text, "COMPONENTS", path, tool).group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"{tool}: unparsed component '{entry.strip()[:80]}' in {path}")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        cells[fields[1]] = (fields[2], (int(place.group(1)), int(place.group(2))) if place else None)
    return cells


def net_entries(text, path, tool):
    # The NETS section's match and its entries as (name, entry text)
    match = section(text, "NETS", path, tool)
    entries = []
    for entry in re.split(r"\n(?=    - )", "\n" + match.group(1)):
        entry = entry.strip("\n")
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            sys.exit(f"{tool}: unparsed net entry in {path}: '{entry[:80]}'")
        entries.append((name.group(1), entry))
    return match, entries


def pins(entry):
    # (instance, pin) of each connection of a net entry; PIN for a port
    return re.findall(r"\( (\S+) (\S+) \)", entry.split("+", 1)[0])


def driver(connections):
    # The cell output that drives a net, or its port where no cell does
    for instance, pin in connections:
        if pin in OUTPUTS and instance != "PIN":
            return instance
    for instance, pin in connections:
        if instance == "PIN":
            return instance
    return None


def segments(entry):
    # ((x1, y1), (x2, y2)) of each straight piece of a net entry's wiring
    pieces = []
    for path in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", entry)[1:]:
        previous = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if previous:
                px = previous[0] if px == "*" else px
                py = previous[1] if py == "*" else py
                pieces.append(((int(previous[0]), int(previous[1])), (int(px), int(py))))
            previous = (px, py)
    return pieces


def lef_sizes(path):
    # {macro: (width, height)} in microns
    sizes = {}
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO (\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes
