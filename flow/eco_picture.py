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

UM_PER_PIXEL = 2.0

if len(sys.argv) != 5:
    sys.exit("usage: eco_picture.py PATCHED.def CHANGED_NETS.txt SRAM_LEF PNG")
def_path, nets_path, sram_lef, picture = sys.argv[1:]

sizes = {}
name = None
with open(sram_lef) as file:
    for line in file:
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))
if not sizes:
    sys.exit(f"eco_picture: no macro size in {sram_lef}")

with open(def_path) as file:
    text = file.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
nets_text = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not (units and die and components and nets_text):
    sys.exit(f"eco_picture: {def_path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
units = int(units.group(1))
width, height = int(die.group(3)) / units, int(die.group(4)) / units

with open(nets_path) as file:
    changed = set(line.strip() for line in file if line.strip())
if not changed:
    sys.exit(f"eco_picture: no nets in {nets_path}")

macros, spares = [], {}
for entry in components.group(1).split(";"):
    fields = entry.split()
    if not fields:
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        continue
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    if fields[2] in sizes:
        macros.append((x, y, x + sizes[fields[2]][0], y + sizes[fields[2]][1]))
    elif re.match(r"spare_\w+_\d+_(?!tie)", fields[1]):
        spares[fields[1]] = (x, y)
if not macros or not spares:
    sys.exit(f"eco_picture: no SRAM or no spare cell in {def_path}")

# Segments of the changed nets, and the spares on them
segments = []
used = set()
found_nets = set()
for entry in re.split(r"\n(?=    - )", "\n" + nets_text.group(1)):
    found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
    if not found or found.group(1) not in changed:
        continue
    found_nets.add(found.group(1))
    new = found.group(1).startswith("eco_")
    head, _, routes = found.group(2).partition("+")
    # Every gate of the change drives a new net, so a spare on a new net is used
    for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
        if instance in spares and new:
            used.add(instance)
    for path in re.split(r"\n\s*(?:\+ ROUTED|NEW)\s+", found.group(2))[1:]:
        previous = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            if previous:
                px = previous[0] if px == "*" else px
                py = previous[1] if py == "*" else py
                segments.append((int(previous[0]) / units, int(previous[1]) / units,
                                 int(px) / units, int(py) / units, new))
            previous = (px, py)
missing = changed - found_nets
if missing:
    sys.exit(f"eco_picture: changed nets not in {def_path}: {', '.join(sorted(missing)[:5])}")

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
print(f"eco_picture: {len(found_nets)} nets, {len(segments)} segments, {len(used)} spares used, {picture}")
