# ----------------------------------------------------------------------------
# gds.py : merge a routed level's DEF with its cells' GDS
# ----------------------------------------------------------------------------
#
# klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." \
#         -rd cells="..." -rd top=NAME -r flow/common/gds.py

import os
import sys

import pya

# Metal drawing and pin layers of the kit, as GDS layer numbers
METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2


def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds.py: -rd {name}=... is missing")
    return value


def main():
    def_file = os.path.abspath(argument("def"))
    out_file = os.path.abspath(argument("out"))
    top_name = argument("top")
    lefs = [os.path.abspath(path) for path in argument("lefs").split()]
    cells = [os.path.abspath(path) for path in argument("cells").split()]

    # LEF and DEF reading with the kit's layer map, all paths absolute, so
    # that no via or cell is lost to a relative path
    tech = pya.Technology()
    tech.load(os.path.abspath(argument("tech")))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(argument("tech"))),
                                   lefdef.map_file)
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds.py: no cell {top_name} in {def_file}")

    # Cell layouts take the place of the LEF abstracts
    for path in cells:
        if not os.path.exists(path):
            sys.exit(f"gds.py: {path} not found")
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name == top_name:
                continue
            target = layout.cell(cell.name)
            if target is None:
                continue
            target.clear()
            target.copy_tree(cell)

    # Port shapes of this level are written on the pin datatype only. A copy
    # on the drawing datatype lets the wires of the next level join them.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        for shape in top.shapes(pin_layer).each():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

    # Abstracts that no GDS replaced would ship empty
    missing = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_empty() and child.name != top_name:
            missing.append(child.name)
    if missing:
        sys.exit(f"gds.py: cells without layout: {' '.join(sorted(set(missing)))}")

    layout.write(out_file)
    print(f"gds.py: wrote {out_file}, {copied} pin shapes copied to drawing")


main()
