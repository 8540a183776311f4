#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare-cell table, summary and map from a DEF
# ============================================================================

import math
import os
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 7:
    sys.exit("usage: spare_table.py LAYOUT.def REVISION CELL.lef SRAM.lef OUT.rst MAP.png")
source, revision, cell_lef, sram_lef, target, picture = sys.argv[1:]
for path in (source, cell_lef, sram_lef):
    if not os.path.isfile(path):
        sys.exit(f"spare_table: no file {path}")

REGIONS = ["south", "west", "street", "channel0", "channel1", "north", "east"]
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_PIN = "LO"
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([0-9]+)_(\w+)$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__(\w*df\w*|\w*dl\w*clkp_\d+)$")

# ----------------------------------------------------------------------------
# Cell sizes and input pins
# ----------------------------------------------------------------------------

sizes = {}
inputs = {}
for path in (cell_lef, sram_lef):
    macro = pin = None
    direction = use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            inputs[macro] = set()
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
            if direction == "INPUT" and use not in ("POWER", "GROUND"):
                inputs[macro].add(pin)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None

# ----------------------------------------------------------------------------
# Components and nets
# ----------------------------------------------------------------------------

units = None
die = None
components = {}
declared = {}
section = None
entry = ""
connections = {}
net_name = None
for number, line in enumerate(open(source), 1):
    text = line.strip()
    if section is None:
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", text)]
        elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
            section = text.split()[0]
            declared[section] = int(text.split()[1])
        continue
    if text == f"END {section}":
        section = None
        continue

    if section == "COMPONENTS":
        entry = f"{entry} {text}".strip()
        if not entry.endswith(";"):
            continue
        match = re.match(r"^- (\S+) (\S+)(?: \+ [A-Z]+ [^+;]*?)* \+ (?:PLACED|FIXED|COVER) "
                         r"\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)(?: \+ [^;]*)? ;$", entry)
        if not match:
            sys.exit(f"spare_table: {source}:{number}: unparsed component '{entry[:80]}'")
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
        entry = ""

    elif section == "NETS":
        if text.startswith("- "):
            net_name = text.split()[1]
            connections[net_name] = []
            text = text[2 + len(net_name):].strip()
        elif text.startswith("+") or text.startswith("NEW"):
            net_name = None
            continue
        if net_name is None:
            if text:
                sys.exit(f"spare_table: {source}:{number}: unparsed net line '{text[:80]}'")
            continue
        head = text.split(" + ")[0] if not text.startswith("+") else ""
        pairs = re.findall(r"\( (\S+) (\S+) \)", head)
        rest = re.sub(r"\( \S+ \S+ \)", "", head).strip(" ;")
        if rest:
            sys.exit(f"spare_table: {source}:{number}: unparsed net line '{text[:80]}'")
        connections[net_name] += pairs
        if " + " in text or text.endswith(";"):
            net_name = None

if units is None or die is None or "COMPONENTS" not in declared or "NETS" not in declared:
    sys.exit(f"spare_table: {source} lacks UNITS, DIEAREA, COMPONENTS or NETS")
if len(components) != declared["COMPONENTS"] or len(connections) != declared["NETS"]:
    sys.exit(f"spare_table: {len(components)} components and {len(connections)} nets read, "
             f"{declared['COMPONENTS']} and {declared['NETS']} declared")


def box_of(name):
    master, x, y, orient = components[name]
    if master not in sizes:
        sys.exit(f"spare_table: no size of {master} in the LEF files")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def centre_of(name):
    x1, y1, x2, y2 = box_of(name)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


# ----------------------------------------------------------------------------
# Spares, groups and ties
# ----------------------------------------------------------------------------

pin_net = {}
for net, pairs in connections.items():
    for instance, pin in pairs:
        if instance.startswith("spare_"):
            pin_net[(instance, pin)] = net

spares = []
ties = {}
groups = {}
for name in components:
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    if not match or match.group(1) not in REGIONS:
        sys.exit(f"spare_table: spare name {name} has no known region and group")
    region, group, function = match.group(1), int(match.group(2)), match.group(3)
    groups.setdefault((region, group), []).append(name)
    if re.fullmatch(r"tie\d+", function):
        if components[name][0] != TIE_MASTER:
            sys.exit(f"spare_table: tie {name} is a {components[name][0]}, not {TIE_MASTER}")
        ties[name] = (region, group)
    else:
        spares.append((name, region, group))

if not spares:
    sys.exit(f"spare_table: no spare cells in {source}")

untied = []
driving = {}
for name, region, group in spares:
    master = components[name][0]
    if master not in inputs:
        sys.exit(f"spare_table: no pins of {master} in the LEF files")
    drivers = set()
    for pin in sorted(inputs[master]):
        net = pin_net.get((name, pin))
        tied = [instance for instance, port in connections.get(net, [])
                if port == TIE_PIN and ties.get(instance) == (region, group)]
        if not tied:
            untied.append(f"{name}/{pin}")
        drivers.update(tied)
    driving[name] = sorted(drivers)
if untied:
    sys.exit(f"spare_table: {len(untied)} spare inputs not tied low by a tie of their group: "
             + " ".join(untied[:5]))

centres = {}
for key, members in groups.items():
    points = [centre_of(member) for member in members]
    centres[key] = (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))

# ----------------------------------------------------------------------------
# Distance from each register to the nearest group
# ----------------------------------------------------------------------------

# Manhattan distance, which a metal-only change's wire runs
distances = []
for name, (master, *_) in components.items():
    if name.startswith("spare_") or not REGISTER.match(master):
        continue
    x, y = centre_of(name)
    nearest = min(groups, key=lambda key: abs(centres[key][0] - x) + abs(centres[key][1] - y))
    distances.append((abs(centres[nearest][0] - x) + abs(centres[nearest][1] - y), name, nearest))
if not distances:
    sys.exit(f"spare_table: no registers in {source}")
distances.sort()
values = [distance for distance, _, _ in distances]
longest, farthest, farthest_group = distances[-1]
farthest_shown = farthest.replace("\\", "")
percentile = values[math.ceil(0.95 * len(values)) - 1]
median = statistics.median(values)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

masters = {}
for name in list(ties) + [name for name, _, _ in spares]:
    masters[components[name][0]] = masters.get(components[name][0], 0) + 1
per_region = {region: sum(1 for key in groups if key[0] == region) for region in REGIONS}
order = {region: index for index, region in enumerate(REGIONS)}
spares.sort(key=lambda item: (order[item[1]], item[2], item[0]))

summary = [
    f"spare_table: {len(spares)} spare cells and {len(ties)} ties in {len(groups)} groups of {source}",
    "spare_table: by master " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
    "spare_table: groups by region " + ", ".join(f"{region} {per_region[region]}" for region in REGIONS),
    f"spare_table: {len(values)} registers to the nearest group centre, max {longest:.1f} um, "
    f"95th percentile {percentile:.1f} um, median {median:.1f} um",
    f"spare_table: farthest register {farthest_shown} from spare_{farthest_group[0]}_{farthest_group[1]}",
]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def table(caption, titles, rows, numeric):
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(titles)]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule,
             "   " + " ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    for row in rows:
        cells = [cell.rjust(width) if index in numeric else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("   " + " ".join(cells).rstrip())
    lines += [rule, ""]
    return lines


master_rows = [[f"``{master}``", str(count)] for master, count in sorted(masters.items())]
master_rows.append(["Total", str(sum(masters.values()))])
region_rows = [[region, str(per_region[region])] for region in REGIONS]
region_rows.append(["Total", str(len(groups))])
farthest_x, farthest_y = centre_of(farthest)
distance_rows = [
    ["Registers", str(len(values)), ""],
    ["Maximum", f"{longest:.1f}", "um"],
    ["95th percentile", f"{percentile:.1f}", "um"],
    ["Median", f"{median:.1f}", "um"],
]
cell_rows = []
for name, region, group in spares:
    x, y = centre_of(name)
    tie_names = ", ".join(tie.rsplit("_", 1)[1] for tie in driving[name])
    cell_rows.append([f"``{name}``", components[name][0].replace("sky130_fd_sc_hd__", ""),
                      f"{x:.2f}", f"{y:.2f}", region, str(group), tie_names])

name = os.path.basename(target)
title = f"ROMANSH-PDP spare cells, {revision} revision"
lines = [
    "..",
    "   " + "=" * 76,
    f"   {name} : {revision} spare cells, generated by flow/spare_table.py",
    "   " + "=" * 76,
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "1 Spare groups",
    "==============",
    "",
    f"The ``{revision}`` revision of ``romansh_pdp`` holds {len(spares)} spare cells and {len(ties)} tie",
    f"cells in {len(groups)} groups. Every input of a spare cell is tied low by the ``{TIE_PIN}`` output of",
    "a tie cell of its group, and its outputs are left open. The cells are counted by",
    "master in the following table.",
    "",
    *table("Spare cells by master", ["Master", "Cells"], master_rows, {1}),
    "The groups are counted by region in the following table.",
    "",
    *table("Spare groups by region", ["Region", "Groups"], region_rows, {1}),
    "2 Distance from the registers",
    "=============================",
    "",
    "For every register (flip-flop or clock gate) outside the spare groups, the",
    "Manhattan distance from its centre to the centre of the nearest spare group is",
    "measured. A group's centre is the mean of its cells' centres. The figures are",
    "given in the following table.",
    "",
    *table("Distance to the nearest spare group", ["Figure", "Value", "Unit"], distance_rows, {1}),
    f"The farthest register is ``{farthest_shown}`` at ({farthest_x:.2f}, {farthest_y:.2f}) um,",
    f"nearest to group {farthest_group[1]} of the {farthest_group[0]} region.",
    "",
    "3 Spare cells",
    "=============",
    "",
    "Every spare cell is listed in the following table with its master in",
    "``sky130_fd_sc_hd``, the centre of the cell from the lower-left corner of the",
    "die, and the tie cells of its group that drive its inputs.",
    "",
    *table("Spare cells", ["Cell", "Master", "x (um)", "y (um)", "Region", "Group", "Tie"], cell_rows, {2, 3, 5}),
]
with open(target, "w") as out:
    out.write("\n".join(lines).rstrip("\n") + "\n")

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {
    "die":      (layout.layer(1, 0), 0xffffff, 0x000000, 1),
    "macro":    (layout.layer(2, 0), 0xc0c0c0, 0x707070, 0),
    "group":    (layout.layer(3, 0), 0xd02020, 0xd02020, 0),
    "farthest": (layout.layer(4, 0), 0x2040d0, 0x2040d0, 0),
}


def shape(layer, x1, y1, x2, y2):
    top.shapes(layers[layer][0]).insert(db.DBox(x1, y1, x2, y2))


shape("die", die[0] / units, die[1] / units, die[2] / units, die[3] / units)
for instance, (master, *_) in components.items():
    if master.startswith("sky130_sram"):
        shape("macro", *box_of(instance))

# Each group drawn as the box of its cells, at least 20 um wide and high
for (region, group), members in groups.items():
    boxes = [box_of(member) for member in members]
    x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    grow_x, grow_y = max(0.0, 20.0 - (x2 - x1)) / 2, max(0.0, 20.0 - (y2 - y1)) / 2
    shape("group", x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)
    top.shapes(layers["group"][0]).insert(db.DText(f"{region} {group}", x2 + grow_x + 4, y1))
shape("farthest", farthest_x - 10, farthest_y - 10, farthest_x + 10, farthest_y + 10)
label = db.DText("farthest register", farthest_x + 14, farthest_y - 10)
if farthest_x > (die[0] + die[2]) / 2 / units:
    label = db.DText("farthest register", farthest_x - 14, farthest_y - 10)
    label.halign = db.HAlign.HAlignRight
top.shapes(layers["farthest"][0]).insert(label)

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, fill, frame, pattern in layers.values():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
margin = 0.03 * (die[2] - die[0]) / units
view.zoom_box(db.DBox(die[0] / units - margin, die[1] / units - margin, die[2] / units + margin, die[3] / units + margin))
view.save_image(picture, 1400, int(1400 * (die[3] - die[1]) / (die[2] - die[0])) + 40)

print("\n".join(summary))
print(f"spare_table: table in {target}, map in {picture}")
