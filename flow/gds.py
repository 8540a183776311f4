# ============================================================================
# gds.py : final DEF merged with cell and SRAM layouts
# ============================================================================

import os
import sys

import klayout.db as db

out_dir = os.environ["FLOW_OUT"]
design = os.environ["DESIGN_NAME"]
def_file = os.path.join(out_dir, "final.def")
gds_file = os.path.join(out_dir, "final.gds")

# Metals by GDS layer number, with the pin and drawing datatypes
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cells = db.Layout()
for path in (os.environ["CELL_GDS"], os.environ["SRAM_GDS"]):
    cells.read(path)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The platform's technology maps DEF layers to GDS numbers. Its LEF list is
# replaced by absolute paths, since relative ones count from the DEF's folder
# and vias are lost without them.
technology = db.Technology()
technology.load(os.environ["GDS_LAYER_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")]
# Every master takes its layout from the kit's GDS, the SRAM too, whose LEF
# names no FOREIGN cell and would otherwise stand as its abstract.
config.macro_layouts = [cells]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every placed master must have found its layout.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} masters without a layout, such as {', '.join(sorted(missing)[:5])}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The DEF pins come on the pin datatype alone, so wires that end on them
# would stop short in the drawn metal. Pin area not yet drawn is copied to
# the drawing datatype, in the design and in the SRAM.
sram = layout.cell(os.environ["SRAM_CELL"])
for cell in (top, sram):
    copied = 0
    for name, number in metals.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = db.Region(cell.shapes(pin_layer))
        if pins.is_empty():
            continue
        drawn = db.Region(cell.begin_shapes_rec_overlapping(drawing_layer, pins.bbox()))
        uncovered = pins - drawn
        cell.shapes(drawing_layer).insert(uncovered)
        copied += uncovered.count()
    print(f"gds: {cell.name} {copied} pin shapes copied to drawing")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Only the design and what it places are written.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(gds_file, writer)

print(f"gds: {gds_file}, {len(list(top.each_child_cell()))} masters, top cell {design}")
