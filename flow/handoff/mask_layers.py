# ----------------------------------------------------------------------------
# mask_layers.py : layers whose shapes differ between two GDS files
# ----------------------------------------------------------------------------
# klayout -zz -rd base_gds=A.gds -rd changed_gds=B.gds -rd out=FILE -r mask_layers.py
#
# Each cell of both files is compared layer by layer, shapes and the
# placements of other cells in it, without flattening. The tables list every
# layer whose shapes differ, and every placed cell whose placements differ
# with the layers that it holds (the merge places vias as cells).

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


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


base_layers = layers_of(base)
changed_layers = layers_of(changed)


def own_layers(layout, cell, layers):
    return sorted(key for key, index in layers.items() if not cell.shapes(index).is_empty())


def placement_counts(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts.setdefault(name, []).append(f"{instance.trans} {instance.cplx_trans}")
    return {name: sorted(value) for name, value in counts.items()}


# Shapes of each cell, layer by layer, and the placements in each cell of
# every other cell, which the merge uses for vias as well as for cells
differing = {}
placed = {}
missing_cells = []
for base_cell in base.each_cell():
    changed_cell = changed.cell(base_cell.name)
    if changed_cell is None:
        missing_cells.append(base_cell.name)
        continue
    before = placement_counts(base, base_cell)
    after = placement_counts(changed, changed_cell)
    for name in set(before) | set(after):
        if before.get(name, []) != after.get(name, []):
            placed.setdefault(name, [0, 0, base_cell.name])
            placed[name][0] += len(set(before.get(name, [])) - set(after.get(name, [])))
            placed[name][1] += len(set(after.get(name, [])) - set(before.get(name, [])))
    for key in sorted(set(base_layers) | set(changed_layers)):
        shapes_before = cell_shapes(base, base_cell, base_layers[key]) if key in base_layers else []
        shapes_after = cell_shapes(changed, changed_cell, changed_layers[key]) if key in changed_layers else []
        if shapes_before != shapes_after:
            differing.setdefault(key, []).append(
                (base_cell.name, len(set(shapes_before) - set(shapes_after)), len(set(shapes_after) - set(shapes_before))))
added_cells = [cell.name for cell in changed.each_cell() if base.cell(cell.name) is None]

with open(out, "w") as report:  # noqa: F821
    report.write("Shapes, by layer\n\n")
    report.write(f"{'layer':>9s} {'cells':>6s} {'removed':>8s} {'added':>8s}  first cell\n")
    for (layer, datatype), cells in sorted(differing.items()):
        removed = sum(item[1] for item in cells)
        added = sum(item[2] for item in cells)
        report.write(f"{layer:>5d}/{datatype:<3d} {len(cells):6d} {removed:8d} {added:8d}  {cells[0][0]}\n")
    report.write("\nPlacements, by placed cell and the layers that it holds\n\n")
    report.write(f"{'placed cell':28s} {'removed':>8s} {'added':>8s}  layers\n")
    for name, (removed, added, parent) in sorted(placed.items()):
        layers = " ".join(f"{layer}/{datatype}" for layer, datatype in own_layers(changed, changed.cell(name), changed_layers))
        report.write(f"{name:28s} {removed:8d} {added:8d}  {layers}\n")
    report.write(f"\ncells only in the base: {' '.join(missing_cells) or 'none'}\n")
    report.write(f"cells only in the change: {' '.join(added_cells) or 'none'}\n")
print(f"mask_layers: {len(differing)} layers and {len(placed)} placed cells differ, see {out}")  # noqa: F821
sys.exit(0)
