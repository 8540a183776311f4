#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : drivers upstream of the taps that no spare reaches
# ============================================================================
#
# Probe of release 1.2's base layout, for another mapping of release 1.3's
# change. For each net given, it walks the net's driver and the drivers of
# that cell's inputs, to the depth given, and prints each driver's master,
# place and distance to the nearest spare cell of any kind, and the net's
# number of loads. The walk stops at a register. With --loads, it follows
# each net's single load downstream instead, to a port or a net of several
# loads.
#
# usage: eco_cone.py START.def DEPTH NET...
#        eco_cone.py START.def --loads NET...

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: eco_cone.py START.def DEPTH NET...")
source, wanted = sys.argv[1], sys.argv[3:]
downstream = sys.argv[2] == "--loads"
depth = 0 if downstream else int(sys.argv[2])
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}

with open(source) as file:
    text = file.read()
cells = {}
body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not body:
    sys.exit(f"eco_cone: no COMPONENTS in {source}")
for entry in body.group(1).split(";"):
    fields = entry.split()
    if not fields:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if place:
        cells[fields[1]] = (fields[2].replace("sky130_fd_sc_hd__", ""),
                            int(place.group(1)) / 1000.0, int(place.group(2)) / 1000.0)
spares = [(x, y) for name, (_, x, y) in cells.items() if re.match(r"spare_\w+_\d+_(?!tie)", name)]
if not spares:
    sys.exit(f"eco_cone: no spare cells in {source}")

nets = {}
inputs = {}
body = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not body:
    sys.exit(f"eco_cone: no NETS in {source}")
for entry in re.split(r"\n(?=    - )", "\n" + body.group(1)):
    found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
    if not found:
        continue
    pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2).split("+", 1)[0])
    nets[found.group(1)] = pins
    for instance, pin in pins:
        if pin not in OUTPUTS and instance != "PIN":
            inputs.setdefault(instance, []).append(found.group(1))


def driver(net):
    # A cell's output drives the net; a port drives it only where no cell does
    cells_out = [instance for instance, pin in nets[net] if pin in OUTPUTS and instance != "PIN"]
    if cells_out:
        return cells_out[0]
    ports = [instance for instance, pin in nets[net] if instance == "PIN"]
    return ports[0] if ports else None


def walk(net, level):
    instance = driver(net)
    if instance is None:
        sys.exit(f"eco_cone: net {net} has no driver")
    indent = "    " * (depth - level)
    if instance == "PIN":
        print(f"{indent}{net} <- port, {len(nets[net]) - 1} loads")
        return
    master, x, y = cells[instance]
    reach = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
    print(f"{indent}{net} <- {instance} {master} ({x:.0f}, {y:.0f}), {reach:.0f} um to a spare, "
          f"{len(nets[net]) - 1} loads")
    if level == 0 or master.startswith("sdf") or master.startswith("df"):
        return
    for upstream in sorted(set(inputs.get(instance, []))):
        walk(upstream, level - 1)


def follow(net):
    while True:
        loads = [(instance, pin) for instance, pin in nets[net] if pin not in OUTPUTS and instance != "PIN"]
        ports = [pin for instance, pin in nets[net] if instance == "PIN"]
        instance = driver(net)
        if instance not in cells:
            print(f"{net} <- port, {len(loads)} loads")
            return
        master, x, y = cells[instance]
        reach = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
        print(f"{net} <- {instance} {master} ({x:.0f}, {y:.0f}), {reach:.0f} um to a spare, "
              f"{len(loads)} loads{', port ' + ports[0] if ports and instance != 'PIN' else ''}")
        if len(loads) != 1 or (ports and instance != "PIN"):
            return
        outputs = outputs_of.get(loads[0][0], [])
        if not outputs or cells[loads[0][0]][0].startswith(("sdf", "df")):
            return
        net = outputs[0]


outputs_of = {}
for name, pins in nets.items():
    for instance, pin in pins:
        if pin in OUTPUTS and instance != "PIN":
            outputs_of.setdefault(instance, []).append(name)

for net in wanted:
    if net not in nets:
        sys.exit(f"eco_cone: no net {net} in {source}")
    if downstream:
        follow(net)
    else:
        walk(net, depth)
