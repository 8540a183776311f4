#!/usr/bin/env python3
# ============================================================================
# eco_reach.py : reach of the standing drivers that the metal-only change taps
# ============================================================================
#
# Probe of release 1.3's patched layout. For each standing net that a spare's
# input joins, or whose load a spare now drives, it prints the net's driver,
# the distance from the driver to the nearest spare cell of any kind (the
# shortest branch that any choice of spares could give), the net's
# capacitance in sign-off's slow-corner extraction of release 1.2 and of the
# patched layout, and the load at which the driver's output transition
# reaches the slew target at the slow corner. The load is read from the
# driver's Liberty table at the table's least input transition, the driver's
# best case, so a net whose release 1.2 load plus the shortest branch exceeds
# it cannot meet the target with any spare of release 1.2's grid.
#
# usage: eco_reach.py START.def PATCHED.def RESOLVED.txt START.spef
#                     PATCHED.spef SLOW.lib TARGET_NS

import re
import sys

if len(sys.argv) != 8:
    sys.exit("usage: eco_reach.py START.def PATCHED.def RESOLVED.txt START.spef PATCHED.spef SLOW.lib TARGET_NS")
start_def, patched_def, resolved, start_spef, patched_spef, liberty, target = sys.argv[1:]
target = float(target)
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as file:
        text = file.read()
    places, masters = {}, {}
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        sys.exit(f"eco_reach: no COMPONENTS in {path}")
    for entry in body.group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        name = unescape(fields[1])
        masters[name] = fields[2]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            places[name] = (int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0)
    drivers, lengths = {}, {}
    body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not body:
        sys.exit(f"eco_reach: no NETS in {path}")
    for entry in re.split(r"\n(?=    - )", "\n" + body.group(1)):
        found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if not found:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2).split("+", 1)[0]):
            if pin in OUTPUTS or instance == "PIN":
                drivers[unescape(found.group(1))] = (unescape(instance), pin)
        # Routed length: the segments of every wire path
        total = 0
        for path in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", found.group(2))[1:]:
            previous = None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                if previous:
                    px = previous[0] if px == "*" else px
                    py = previous[1] if py == "*" else py
                    total += abs(int(px) - int(previous[0])) + abs(int(py) - int(previous[1]))
                previous = (px, py)
        lengths[unescape(found.group(1))] = total / 1000.0
    return places, masters, drivers, lengths


def read_spef(path):
    names, caps = {}, {}
    with open(path) as file:
        in_map = False
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                found = re.match(r"(\*\d+) (\S+)", line)
                if found:
                    names[found.group(1)] = unescape(found.group(2))
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, net, cap = line.split()
                caps[names.get(net, unescape(net))] = float(cap) * 1000.0
    if not caps:
        sys.exit(f"eco_reach: no D_NET in {path}")
    return caps


def transition_table(text, cell):
    # The worst of rise and fall transition at the least input transition,
    # as (load pF, transition ns) points, for the cell's output pins
    found = re.search(r'cell \("?' + cell + r'"?\)', text)
    if not found:
        sys.exit(f"eco_reach: no cell {cell} in {liberty}")
    end = text.find("\n    cell (", found.end())
    body = text[found.end():end if end > 0 else len(text)]
    rows = []
    for kind in ("rise_transition", "fall_transition"):
        for table in re.finditer(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', body, re.S):
            index_1 = re.search(r'index_1\s*\(\s*"([^"]+)"', table.group(1))
            index_2 = re.search(r'index_2\s*\(\s*"([^"]+)"', table.group(1))
            values = re.search(r'values\s*\((.*?)\);', table.group(1), re.S)
            if not (index_1 and index_2 and values):
                sys.exit(f"eco_reach: unparsed {kind} table of {cell}")
            loads = [float(x) for x in index_2.group(1).split(",")]
            first = re.findall(r'"([^"]+)"', values.group(1))[0]
            rows.append(list(zip(loads, [float(x) for x in first.split(",")])))
    if not rows:
        sys.exit(f"eco_reach: no transition table of {cell}")
    return rows


def load_at(rows, limit):
    # Least load at which any of the tables reaches the limit, linear between points
    best = None
    for row in rows:
        for (c0, t0), (c1, t1) in zip(row, row[1:]):
            if t0 <= limit <= t1:
                load = c0 + (c1 - c0) * (limit - t0) / (t1 - t0)
                best = load if best is None else min(best, load)
                break
    return best


start_places, _, start_drivers, _ = read_def(start_def)
places, masters, drivers, lengths = read_def(patched_def)
start_caps = read_spef(start_spef)
caps = read_spef(patched_spef)
with open(liberty) as file:
    liberty_text = file.read()
spares = [place for name, place in places.items()
          if re.match(r"spare_\w+_\d+_(?!tie|low|high)", name)]
if not spares:
    sys.exit(f"eco_reach: no spare cells in {patched_def}")

# Capacitance of a micron of the change's own wiring: the median over the new
# nets of their extracted capacitance over their routed length
per_um = sorted(caps[net] / lengths[net] for net in lengths
                if net.startswith("eco_") and lengths[net] > 50 and net in caps)
if not per_um:
    sys.exit(f"eco_reach: no routed new nets in {patched_def}")
per_um = per_um[len(per_um) // 2]

nets = []
with open(resolved) as file:
    for line in file:
        fields = line.split()
        if len(fields) != 5 or line.startswith("#"):
            continue
        spare, pin, kind, argument, net = fields
        if kind in ("net", "pin_net", "port_in"):
            nets.append((unescape(net), "tap"))
        elif kind == "drives":
            nets.append((spare + "/" + pin, "drive"))
if not nets:
    sys.exit(f"eco_reach: no standing nets in {resolved}")

print(f"# load for {target:.3f} ns at the slow corner's least input transition; capacitance in fF;")
print(f"# least = release 1.2's load and the shortest branch at {per_um:.3f} fF/um (median of the new nets)")
print(f"{'net':<28} {'driver':<30} {'master':<12} {'to_spare_um':>11} {'cap_1.2':>8} {'cap_1.3':>8} {'least':>8} {'limit':>8}  verdict")
seen = set()
for net, kind in nets:
    if kind == "drive":
        continue
    if net in seen:
        continue
    seen.add(net)
    if net not in start_drivers or net not in caps or net not in start_caps:
        sys.exit(f"eco_reach: net {net} not found in both layouts and extractions")
    instance, pin = start_drivers[net]
    if instance == "PIN":
        continue
    master = masters[instance].replace("sky130_fd_sc_hd__", "")
    x, y = start_places[instance]
    reach = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
    limit = load_at(transition_table(liberty_text, masters[instance]), target)
    if limit is None:
        sys.exit(f"eco_reach: no transition table of {masters[instance]} reaches {target} ns")
    limit *= 1000.0
    least = start_caps[net] + per_um * reach
    verdict = "under limit" if caps[net] <= limit else ("beyond reach" if least > limit else "over limit")
    print(f"{net:<28} {instance:<30} {master:<12} {reach:11.1f} {start_caps[net]:8.1f} {caps[net]:8.1f} {least:8.1f} {limit:8.1f}  {verdict}")
