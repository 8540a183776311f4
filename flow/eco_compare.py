#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : logical edits of the two revisions compared
# ============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: eco_compare.py BASE_RESOLVED.txt BASE.v NORTH_RESOLVED.txt NORTH.v")
base_resolved, base_netlist, north_resolved, north_netlist = sys.argv[1:]

# Both revisions must make the same logical edits. A net resolved on one
# database may differ in name from the other's where the revisions' own
# cells sit between: the clock tree, hold and repair buffers. Such nets are
# compared by their source, found by walking back through buffers, delay
# cells and inverter pairs to the first other cell, clock gate or port.
PASSING = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTING = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_netlist(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        sys.exit(f"eco_compare: {error}")
    drivers = {}
    cells = {}
    for match in re.finditer(r"^\s*(sky130\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        sys.exit(f"eco_compare: no cells in {path}")
    return cells, drivers


def source(net, cells, drivers):
    inverted = False
    for _ in range(64):
        if net not in drivers:
            return ("port or undriven", net, inverted)
        name, pin = drivers[net]
        master = cells[name][0]
        if PASSING.search(master):
            net = cells[name][1]["A"]
        elif INVERTING.search(master):
            inverted = not inverted
            net = cells[name][1]["A"]
        elif "dlclkp" in master:
            return ("clock gate", name, inverted)
        else:
            return (name, pin, inverted)
    sys.exit(f"eco_compare: no source of {net} within 64 cells")


def read_resolved(path):
    try:
        with open(path) as file:
            lines = [line.split("  ") for line in file.read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"eco_compare: {error}")
    rows = {}
    for fields in lines:
        if len(fields) != 5:
            sys.exit(f"eco_compare: {path}: unparsed line {'  '.join(fields)}")
        spare, pin, kind, argument, net = fields
        rows[(spare, pin)] = (kind, argument, net)
    if not rows:
        sys.exit(f"eco_compare: no edits in {path}")
    return rows


base = read_resolved(base_resolved)
north = read_resolved(north_resolved)
base_cells, base_drivers = read_netlist(base_netlist)
north_cells, north_drivers = read_netlist(north_netlist)


def clean(net):
    return net.replace("\\", "")


failures = []
for key in sorted(set(base) | set(north)):
    if key not in base or key not in north:
        failures.append(f"{key[0]}/{key[1]} is edited in one revision only")
        continue
    base_kind, base_argument, base_net = base[key]
    north_kind, north_argument, north_net = north[key]
    if (base_kind, base_argument) != (north_kind, north_argument):
        failures.append(f"{key[0]}/{key[1]}: {base_kind} {base_argument} against {north_kind} {north_argument}")
        continue
    if base_net == north_net:
        continue
    # A moved pin is the one load of the same cell, or the same port's
    # buffer, in either revision, whatever repair cell that load is.
    if base_kind == "drives" and base_argument.split(":")[0] in ("after", "port"):
        continue
    if base_kind in ("new", "net", "tie", "drives"):
        failures.append(f"{key[0]}/{key[1]}: {base_kind} resolves to {base_net} and {north_net}")
        continue
    base_source = source(clean(base_net), base_cells, base_drivers)
    north_source = source(clean(north_net), north_cells, north_drivers)
    if base_source != north_source:
        failures.append(f"{key[0]}/{key[1]}: {base_net} from {base_source}, {north_net} from {north_source}")

print(f"eco_compare: {len(base)} edits of the base, {len(north)} of the north revision")
for failure in failures:
    print(f"eco_compare: differs: {failure}")
print(f"eco_compare: {'PASS' if not failures else 'FAIL'}")
sys.exit(1 if failures else 0)
