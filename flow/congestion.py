# ============================================================================
# congestion.py : global-route overflow by region, and its picture
# ============================================================================

# Usage: congestion.py REPORT DEF CELL_LEF SRAM_LEF TABLE PNG
# REPORT is the router's congestion report, DEF the routed design.

import re
import subprocess
import sys

import numpy as np

from def_read import lef_sizes

GCELL_UM = 6.9
PIN_FACE_UM = 20.0


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    components = re.findall(r"- \S+ (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                            text[start:text.index("END COMPONENTS")])
    macros, cells = [], []
    for master, x, y in components:
        x, y = int(x) / units, int(y) / units
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("sky130_sram"):
            macros.append((x, y, x + width, y + height))
        elif not re.search(r"fill|decap|tapvpwr", master):
            cells.append((x, y, width * height))
    return die, macros, cells


def read_overflow(path):
    edges = []
    for block in open(path).read().split("violation type: ")[1:]:
        direction = block.split()[0]
        over = int(re.search(r"congestion:(\d+)", block).group(1))
        x1, y1, x2, y2 = map(float, re.search(
            r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block).groups())
        edges.append((direction, over, (x1 + x2) / 2, (y1 + y2) / 2))
    return edges


# Regions of the floorplan: three rows and three columns of SRAMs
def regions(die, macros):
    (c0l, c0r), (c1l, c1r), (c2l, c2r) = sorted({(m[0], m[2]) for m in macros})
    (r0b, r0t), (r1b, r1t), (r2b, r2t) = sorted({(m[1], m[3]) for m in macros})
    return [
        ("south band", (die[0], die[1], die[2], r0b)),
        ("north band", (die[0], r2t, die[2], die[3])),
        ("west column", (die[0], r0b, c0l, r2t)),
        ("east column", (c2r, r0b, die[2], r2t)),
        ("ring street", (c0l, r1t, c2r, r2b)),
        ("lower gap", (c0l, r0t, c2r, r1b)),
        ("channel 0", (c0r, r0b, c1l, r2t)),
        ("channel 1", (c1r, r0b, c2l, r2t)),
    ]


def region_of(x, y, macros, areas):
    for m in macros:
        if m[0] <= x <= m[2] and m[1] <= y <= m[3]:
            return "over SRAMs"
    for m in macros:
        if m[0] - PIN_FACE_UM <= x <= m[2] + PIN_FACE_UM and \
                m[1] - PIN_FACE_UM <= y <= m[3] + PIN_FACE_UM:
            return "SRAM pin faces"
    for name, (x1, y1, x2, y2) in areas:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return "other"


def write_table(path, edges, macros, areas):
    names = [a[0] for a in areas] + ["SRAM pin faces", "over SRAMs", "other"]
    totals = {name: [0, 0] for name in names}
    for direction, over, x, y in edges:
        totals[region_of(x, y, macros, areas)][direction != "Horizontal"] += over
    with open(path, "w") as table:
        table.write(f"{'region':16s} {'horizontal':>10s} {'vertical':>9s}\n")
        for name in names:
            table.write(f"{name:16s} {totals[name][0]:10d} {totals[name][1]:9d}\n")
        table.write(f"{'total':16s} {sum(t[0] for t in totals.values()):10d} "
                    f"{sum(t[1] for t in totals.values()):9d}\n")


# Cell density in grey, SRAMs in blue, overflowing gcell edges in red
def write_picture(path, die, macros, cells, edges):
    columns, rows = int(die[2] / GCELL_UM) + 1, int(die[3] / GCELL_UM) + 1
    density = np.zeros((rows, columns))
    for x, y, area in cells:
        density[int(y / GCELL_UM), int(x / GCELL_UM)] += area / GCELL_UM ** 2
    image = np.repeat((255 - np.clip(density, 0, 1) * 200).astype(np.uint8)[:, :, None], 3, axis=2)
    for x1, y1, x2, y2 in macros:
        image[int(y1 / GCELL_UM):int(y2 / GCELL_UM), int(x1 / GCELL_UM):int(x2 / GCELL_UM)] = (120, 150, 200)
    for _, over, x, y in edges:
        shade = int(80 * (1 - min(over, 6) / 6))
        image[int(y / GCELL_UM), int(x / GCELL_UM)] = (255, shade, shade)
    ppm = path + ".ppm"
    with open(ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (columns, rows))
        out.write(image[::-1].tobytes())
    subprocess.run(["convert", ppm, "-scale", "200%", "-colors", "64", "-strip", path], check=True)
    subprocess.run(["rm", "-f", ppm], check=True)


def main():
    report, def_path, cell_lef, sram_lef, table, picture = sys.argv[1:7]
    sizes = lef_sizes(cell_lef)
    sizes.update(lef_sizes(sram_lef))
    die, macros, cells = read_def(def_path, sizes)
    if len(macros) != 9:
        sys.exit(f"congestion: {len(macros)} SRAMs found in {def_path}, 9 expected")
    edges = read_overflow(report)
    areas = regions(die, macros)
    write_table(table, edges, macros, areas)
    write_picture(picture, die, macros, cells, edges)


main()
