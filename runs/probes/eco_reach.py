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

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import def_read  # noqa: E402
from parasitics_compare import SpefError, read_spef  # noqa: E402

TOOL = "eco_reach"
if len(sys.argv) != 8:
    sys.exit("usage: eco_reach.py START.def PATCHED.def RESOLVED.txt START.spef PATCHED.spef SLOW.lib TARGET_NS")
start_def, patched_def, resolved, start_spef, patched_spef, liberty, target = sys.argv[1:]
target = float(target)


def unescape(name):
    return name.replace("\\", "")


def read_layout(path, with_lengths):
    # Places in microns, masters, each net's driver and, where asked, each
    # net's routed length in microns, by unescaped names
    text = def_read.read_text(path)
    places, masters = {}, {}
    for name, (master, place) in def_read.components(text, path, TOOL).items():
        masters[unescape(name)] = master
        if place:
            places[unescape(name)] = (place[0] / 1000.0, place[1] / 1000.0)
    drivers, lengths = {}, {}
    for name, entry in def_read.net_entries(text, path, TOOL)[1]:
        instance = def_read.driver(def_read.pins(entry))
        if instance is not None:
            drivers[unescape(name)] = unescape(instance)
        if with_lengths:
            lengths[unescape(name)] = sum(abs(x2 - x1) + abs(y2 - y1)
                                          for (x1, y1), (x2, y2) in def_read.segments(entry)) / 1000.0
    return places, masters, drivers, lengths


def net_capacitance(path):
    # Each net's total capacitance in fF, by unescaped name
    try:
        nets = read_spef(path)
    except SpefError as error:
        sys.exit(f"{TOOL}: {error}")
    return {unescape(name): net.capacitance * 1000.0 for name, net in nets.items()}


def transition_table(text, cell):
    # The worst of rise and fall transition at the least input transition,
    # as (load pF, transition ns) points, for the cell's output pins
    found = re.search(r'cell \("?' + cell + r'"?\)', text)
    if not found:
        sys.exit(f"{TOOL}: no cell {cell} in {liberty}")
    end = text.find("\n    cell (", found.end())
    body = text[found.end():end if end > 0 else len(text)]
    rows = []
    for kind in ("rise_transition", "fall_transition"):
        for table in re.finditer(kind + r'\s*\(\s*"?\w+"?\s*\)\s*\{(.*?)\}', body, re.S):
            index_1 = re.search(r'index_1\s*\(\s*"([^"]+)"', table.group(1))
            index_2 = re.search(r'index_2\s*\(\s*"([^"]+)"', table.group(1))
            values = re.search(r'values\s*\((.*?)\);', table.group(1), re.S)
            if not (index_1 and index_2 and values):
                sys.exit(f"{TOOL}: unparsed {kind} table of {cell}")
            loads = [float(x) for x in index_2.group(1).split(",")]
            first = re.findall(r'"([^"]+)"', values.group(1))[0]
            rows.append(list(zip(loads, [float(x) for x in first.split(",")])))
    if not rows:
        sys.exit(f"{TOOL}: no transition table of {cell}")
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


start_places, _, start_drivers, _ = read_layout(start_def, False)
places, masters, _, lengths = read_layout(patched_def, True)
start_caps = net_capacitance(start_spef)
caps = net_capacitance(patched_spef)
with open(liberty) as file:
    liberty_text = file.read()
spares = [place for name, place in places.items() if def_read.SPARE.match(name)]
if not spares:
    sys.exit(f"{TOOL}: no spare cells in {patched_def}")

# Capacitance of a micron of the change's own wiring: the median over the new
# nets of their extracted capacitance over their routed length
per_um = sorted(caps[net] / lengths[net] for net in lengths
                if net.startswith("eco_") and lengths[net] > 50 and net in caps)
if not per_um:
    sys.exit(f"{TOOL}: no routed new nets in {patched_def}")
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
    sys.exit(f"{TOOL}: no standing nets in {resolved}")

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
        sys.exit(f"{TOOL}: net {net} not found in both layouts and extractions")
    instance = start_drivers[net]
    if instance == "PIN":
        continue
    master = masters[instance].replace("sky130_fd_sc_hd__", "")
    x, y = start_places[instance]
    reach = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
    limit = load_at(transition_table(liberty_text, masters[instance]), target)
    if limit is None:
        sys.exit(f"{TOOL}: no transition table of {masters[instance]} reaches {target} ns")
    limit *= 1000.0
    least = start_caps[net] + per_um * reach
    verdict = "under limit" if caps[net] <= limit else ("beyond reach" if least > limit else "over limit")
    print(f"{net:<28} {instance:<30} {master:<12} {reach:11.1f} {start_caps[net]:8.1f} {caps[net]:8.1f} {least:8.1f} {limit:8.1f}  {verdict}")
