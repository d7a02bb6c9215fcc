# ----------------------------------------------------------------------------
# gds.py : merge a routed level's DEF with its cells' GDS
# ----------------------------------------------------------------------------
#
# klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." \
#         -rd cells="..." -rd top=NAME -r flow/common/gds.py

import os
import struct
import sys
import time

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


# KLayout dates the library and every structure with the time of writing.
# The file is written with zero dates instead, which are then set to
# SOURCE_DATE_EPOCH, or else to 1970-01-01 00:00:00 UTC, so that a rebuild of
# the same layout gives the same bytes.
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def layout_date():
    return time.gmtime(int(os.environ.get("SOURCE_DATE_EPOCH", "0")))


def set_dates(path):
    date = layout_date()[:6]
    fields = struct.pack(">12h", *date, *date)
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        count = 0
        while True:
            if offset + 4 > len(data):
                sys.exit(f"gds.py: {path} ends without ENDLIB")
            length, kind = struct.unpack_from(">HH", data, offset)
            if kind == ENDLIB:
                break
            if length < 4:
                sys.exit(f"gds.py: bad record at byte {offset} of {path}")
            if kind in (BGNLIB, BGNSTR):
                if length != 28:
                    sys.exit(f"gds.py: date record of {length} bytes at byte {offset} of {path}")
                data[offset + 4:offset + 28] = fields
                count += 1
            offset += length
        stream.seek(0)
        stream.write(data)
    return count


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

    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out_file, options)
    dated = set_dates(out_file)
    print(f"gds.py: wrote {out_file}, {copied} pin shapes copied to drawing, "
          f"{dated} dates set to {time.strftime('%Y-%m-%d %H:%M:%S', layout_date())} UTC")


main()
