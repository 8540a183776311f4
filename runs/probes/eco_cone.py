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

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import def_read  # noqa: E402

TOOL = "eco_cone"
if len(sys.argv) < 4:
    sys.exit("usage: eco_cone.py START.def DEPTH NET...")
source, wanted = sys.argv[1], sys.argv[3:]
downstream = sys.argv[2] == "--loads"
depth = 0 if downstream else int(sys.argv[2])
OUTPUTS = def_read.OUTPUTS

text = def_read.read_text(source)
cells = {name: (master.replace("sky130_fd_sc_hd__", ""), place[0] / 1000.0, place[1] / 1000.0)
         for name, (master, place) in def_read.components(text, source, TOOL).items() if place}
spares = [(x, y) for name, (_, x, y) in cells.items() if def_read.SPARE.match(name)]
if not spares:
    sys.exit(f"{TOOL}: no spare cells in {source}")

nets = {}
inputs = {}
outputs_of = {}
for name, entry in def_read.net_entries(text, source, TOOL)[1]:
    nets[name] = def_read.pins(entry)
    for instance, pin in nets[name]:
        if instance == "PIN":
            continue
        if pin in OUTPUTS:
            outputs_of.setdefault(instance, []).append(name)
        else:
            inputs.setdefault(instance, []).append(name)


def describe(net, instance, loads, note=""):
    # One line for a net: its driver, the driver's distance to a spare, its loads
    master, x, y = cells[instance]
    reach = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
    return f"{net} <- {instance} {master} ({x:.0f}, {y:.0f}), {reach:.0f} um to a spare, {loads} loads{note}"


def walk(net, level):
    instance = def_read.driver(nets[net])
    if instance is None:
        sys.exit(f"{TOOL}: net {net} has no driver")
    indent = "    " * (depth - level)
    if instance == "PIN":
        print(f"{indent}{net} <- port, {len(nets[net]) - 1} loads")
        return
    print(indent + describe(net, instance, len(nets[net]) - 1))
    master = cells[instance][0]
    if level == 0 or master.startswith("sdf") or master.startswith("df"):
        return
    for upstream in sorted(set(inputs.get(instance, []))):
        walk(upstream, level - 1)


def follow(net):
    while True:
        loads = [(instance, pin) for instance, pin in nets[net] if pin not in OUTPUTS and instance != "PIN"]
        ports = [pin for instance, pin in nets[net] if instance == "PIN"]
        instance = def_read.driver(nets[net])
        if instance not in cells:
            print(f"{net} <- port, {len(loads)} loads")
            return
        print(describe(net, instance, len(loads), f", port {ports[0]}" if ports else ""))
        if len(loads) != 1 or ports:
            return
        outputs = outputs_of.get(loads[0][0], [])
        if not outputs or cells[loads[0][0]][0].startswith(("sdf", "df")):
            return
        net = outputs[0]


for net in wanted:
    if net not in nets:
        sys.exit(f"{TOOL}: no net {net} in {source}")
    if downstream:
        follow(net)
    else:
        walk(net, depth)
