#!/usr/bin/env python3
# ============================================================================
# gds_compare.py : masks changed between two layouts of one block
# ============================================================================

import os
import sys

import klayout.db as db

if len(sys.argv) not in (4, 5):
    sys.exit("usage: gds_compare.py START.gds PATCHED.gds TOP [OUT.rst]")
start_file, patched_file, top_name = sys.argv[1:4]
out_file = sys.argv[4] if len(sys.argv) == 5 else None

# Masks of the layers that a routed block draws, by GDS layer and datatype.
# Pin shapes (datatype 16) and labels (datatype 5) go with their metal's mask.
MASKS = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly",
    (66, 44): "licon1", (67, 20): "li1", (67, 16): "li1", (67, 5): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 16): "met1", (68, 5): "met1",
    (68, 44): "via", (69, 20): "met2", (69, 16): "met2", (69, 5): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 16): "met3", (70, 5): "met3",
    (70, 44): "via3", (71, 20): "met4", (71, 16): "met4", (71, 5): "met4",
    (71, 44): "via4", (72, 20): "met5", (72, 16): "met5", (72, 5): "met5",
    (235, 4): "prBoundary",
}

# The DEF's placement blockages come through on 14/0, which no mask takes.
NOT_MASKS = {(14, 0): "blockage"}


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"gds_compare: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"gds_compare: {path} is unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_compare: no cell {top_name} in {path}")
    return layout, top


start, start_top = read(start_file)
patched, patched_top = read(patched_file)

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

# The cells are the base layers' part of the layout, so every instance must
# stand in both with the same cell and transformation. Vias of the routing
# stand as cells of their own (VIA_*) and go with the wiring below.
def instances(layout, top):
    found = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name.startswith("VIA_"):
            continue
        key = (name, str(instance.trans))
        found[key] = found.get(key, 0) + 1
    return found


start_instances = instances(start, start_top)
patched_instances = instances(patched, patched_top)
added = sum(max(0, count - start_instances.get(key, 0)) for key, count in patched_instances.items())
removed = sum(max(0, count - patched_instances.get(key, 0)) for key, count in start_instances.items())

# ----------------------------------------------------------------------------
# Shapes of the block itself, layer by layer
# ----------------------------------------------------------------------------

def wiring(layout, top, path):
    vias = [index for index in range(layout.cells()) if layout.cell(index).name.startswith("VIA_")]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(top.shapes(index))
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_all_cells()
        shapes.select_cells(vias)
        shapes.max_depth = 1
        region.insert(db.Region(shapes))
        if region.is_empty():
            continue
        if key in NOT_MASKS:
            continue
        if key not in MASKS:
            sys.exit(f"gds_compare: {path}: layer {info.layer}/{info.datatype} of {top_name} is no known mask")
        region.merge()
        found[key] = region
    return found


start_layers = wiring(start, start_top, start_file)
patched_layers = wiring(patched, patched_top, patched_file)
dbu = start.dbu
rows = []
for key in sorted(set(start_layers) | set(patched_layers)):
    before = start_layers.get(key, db.Region())
    after = patched_layers.get(key, db.Region())
    changed = (before ^ after).area() * dbu * dbu
    rows.append((MASKS[key], key, changed, before.area() * dbu * dbu))

by_mask = {}
for mask, key, changed, total in rows:
    by_mask.setdefault(mask, [0.0, 0.0])
    by_mask[mask][0] += changed
    by_mask[mask][1] += total

lines = [f"{'mask':<11} {'layers':<18} {'changed um2':>13} {'drawn um2':>15}  verdict"]
for mask, (changed, total) in by_mask.items():
    keys = ", ".join(f"{layer}/{datatype}" for name, (layer, datatype), _, _ in rows if name == mask)
    lines.append(f"{mask:<11} {keys:<18} {changed:>13.3f} {total:>15.1f}  {'changed' if changed > 0 else 'same'}")
lines.append(f"cells: {added} instances added, {removed} removed of {sum(start_instances.values())}")
print("\n".join(lines))

changed_masks = [mask for mask, (changed, _) in by_mask.items() if changed > 0]
print(f"gds_compare: {len(changed_masks)} masks changed: {' '.join(changed_masks) if changed_masks else 'none'}")

if out_file:
    with open(out_file, "w") as file:
        file.write("\n".join(lines) + "\n")
