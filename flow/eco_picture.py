#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : picture of a metal-only change on its layout
# ============================================================================
#
# Usage: eco_picture.py PATCHED.def CHANGED_NETS.txt SRAM_LEF PNG
#
# Draws the die at 2 um a pixel: SRAMs in blue, free spare cells in grey,
# spare cells that the change uses in red, the wiring of the change's new
# nets in orange and that of the standing nets that it rerouted or branched
# in green. The wiring is read from the DEF's routed segments.

import re
import subprocess
import sys

import numpy as np

import def_read

UM_PER_PIXEL = 2.0
TOOL = "eco_picture"

if len(sys.argv) != 5:
    sys.exit("usage: eco_picture.py PATCHED.def CHANGED_NETS.txt SRAM_LEF PNG")
def_path, nets_path, sram_lef, picture = sys.argv[1:]

sizes = def_read.lef_sizes(sram_lef)
if not sizes:
    sys.exit(f"{TOOL}: no macro size in {sram_lef}")

text = def_read.read_text(def_path)
units = def_read.units(text, def_path, TOOL)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    sys.exit(f"{TOOL}: no DIEAREA in {def_path}")
width, height = int(die.group(3)) / units, int(die.group(4)) / units

with open(nets_path) as file:
    changed = set(line.strip() for line in file if line.strip())
if not changed:
    sys.exit(f"{TOOL}: no nets in {nets_path}")

macros, spares = [], {}
for name, (master, place) in def_read.components(text, def_path, TOOL).items():
    if not place:
        continue
    x, y = place[0] / units, place[1] / units
    if master in sizes:
        macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    elif def_read.SPARE.match(name):
        spares[name] = (x, y)
if not macros or not spares:
    sys.exit(f"{TOOL}: no SRAM or no spare cell in {def_path}")

# Segments of the changed nets, and the spares on them
segments = []
used = set()
found_nets = set()
for name, entry in def_read.net_entries(text, def_path, TOOL)[1]:
    if name not in changed:
        continue
    found_nets.add(name)
    new = name.startswith("eco_")
    # Every gate of the change drives a new net, so a spare on a new net is used
    for instance, _ in def_read.pins(entry):
        if instance in spares and new:
            used.add(instance)
    for (x1, y1), (x2, y2) in def_read.segments(entry):
        segments.append((x1 / units, y1 / units, x2 / units, y2 / units, new))
missing = changed - found_nets
if missing:
    sys.exit(f"{TOOL}: changed nets not in {def_path}: {', '.join(sorted(missing)[:5])}")

columns, rows = int(width / UM_PER_PIXEL) + 1, int(height / UM_PER_PIXEL) + 1
image = np.full((rows, columns, 3), 255, dtype=np.uint8)


def pixel(x, y):
    return min(rows - 1, max(0, int(y / UM_PER_PIXEL))), min(columns - 1, max(0, int(x / UM_PER_PIXEL)))


for x1, y1, x2, y2 in macros:
    (r1, c1), (r2, c2) = pixel(x1, y1), pixel(x2, y2)
    image[r1:r2, c1:c2] = (170, 190, 225)
for name, (x, y) in spares.items():
    r, c = pixel(x, y)
    image[max(0, r - 1):r + 2, max(0, c - 1):c + 2] = (150, 150, 150)
for x1, y1, x2, y2, new in sorted(segments, key=lambda s: s[4]):
    colour = (235, 120, 0) if new else (0, 150, 60)
    steps = int(max(abs(x2 - x1), abs(y2 - y1)) / (UM_PER_PIXEL / 2)) + 1
    for k in range(steps + 1):
        r, c = pixel(x1 + (x2 - x1) * k / steps, y1 + (y2 - y1) * k / steps)
        image[r, c] = colour
for name in used:
    r, c = pixel(*spares[name])
    image[max(0, r - 3):r + 4, max(0, c - 3):c + 4] = (220, 0, 0)

ppm = picture + ".ppm"
with open(ppm, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (columns, rows))
    out.write(image[::-1].tobytes())
subprocess.run(["convert", ppm, "-colors", "64", "-strip", picture], check=True)
subprocess.run(["rm", "-f", ppm], check=True)
print(f"{TOOL}: {len(found_nets)} nets, {len(segments)} segments, {len(used)} spares used, {picture}")
