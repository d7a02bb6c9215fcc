# ----------------------------------------------------------------------------
# mask_layers.py : layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------------
# klayout -zz -rd base_gds=A.gds -rd changed_gds=B.gds -rd out=FILE -r mask_layers.py
#
# Each cell of both files is compared layer by layer, shapes and cell
# placements, without flattening. The table lists every layer with a
# difference and the cells that hold it; placements are reported on their
# own line.

import sys

import klayout.db as db

base = db.Layout()
base.read(base_gds)  # noqa: F821
changed = db.Layout()
changed.read(changed_gds)  # noqa: F821


def shape_key(shape):
    return str(shape)


def cell_shapes(layout, cell, layer_index):
    return sorted(shape_key(shape) for shape in cell.shapes(layer_index).each())


def placements(layout, cell):
    found = []
    for instance in cell.each_inst():
        found.append(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.cplx_trans}")
    return sorted(found)


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


base_layers = layers_of(base)
changed_layers = layers_of(changed)
differing = {}
placement_cells = []
missing_cells = []
for base_cell in base.each_cell():
    changed_cell = changed.cell(base_cell.name)
    if changed_cell is None:
        missing_cells.append(base_cell.name)
        continue
    if placements(base, base_cell) != placements(changed, changed_cell):
        placement_cells.append(base_cell.name)
    for key in sorted(set(base_layers) | set(changed_layers)):
        before = cell_shapes(base, base_cell, base_layers[key]) if key in base_layers else []
        after = cell_shapes(changed, changed_cell, changed_layers[key]) if key in changed_layers else []
        if before != after:
            differing.setdefault(key, []).append(
                (base_cell.name, len(set(before) - set(after)), len(set(after) - set(before))))
added_cells = [cell.name for cell in changed.each_cell() if base.cell(cell.name) is None]

with open(out, "w") as report:  # noqa: F821
    report.write(f"{'layer':>9s} {'cells':>6s} {'removed':>8s} {'added':>8s}  first cell\n")
    for (layer, datatype), cells in sorted(differing.items()):
        removed = sum(item[1] for item in cells)
        added = sum(item[2] for item in cells)
        report.write(f"{layer:>5d}/{datatype:<3d} {len(cells):6d} {removed:8d} {added:8d}  {cells[0][0]}\n")
    report.write(f"cell placements changed in: {' '.join(placement_cells) or 'none'}\n")
    report.write(f"cells only in the base: {' '.join(missing_cells) or 'none'}\n")
    report.write(f"cells only in the change: {' '.join(added_cells) or 'none'}\n")
print(f"mask_layers: {len(differing)} layers differ, see {out}")  # noqa: F821
sys.exit(0)
