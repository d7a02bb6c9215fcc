# -----------------------------------------------------------------------------
# make_case.py : TopMetal2 layouts with and without a spacing miss
# -----------------------------------------------------------------------------
#
# klayout -zz -rd out=DIR -r tests/cases/topmetal2_narrow_space/make_case.py
#
# good.gds       wide straps at 5 um, narrow ones at 2 um, short close runs
# empty.gds      TopMetal1 alone
# bad.gds        good.gds and a 6 um strap 4 um from a 2 um one over 60 um
# bad_pair.gds   good.gds and two 6 um straps 4 um apart over 60 um

import os
import sys

import pya

TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(pya.DBox(left, bottom, right, top))


def write(out_dir, name, with_good, misses):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dlp_top")
    top_metal1 = layout.layer(*TOP_METAL1)
    top_metal2 = layout.layer(*TOP_METAL2)
    box(top, top_metal1, 0, 0, 2.2, 400)

    if with_good:
        # Wide straps 5 um apart over 200 um
        box(top, top_metal2, 0, 0, 200, 6)
        box(top, top_metal2, 0, 11, 200, 17)
        # Narrow straps 2 um apart
        box(top, top_metal2, 0, 40, 200, 44)
        box(top, top_metal2, 0, 46, 200, 50)
        # A wide strap 4 um from a line that runs beside it for 40 um
        box(top, top_metal2, 0, 80, 200, 90)
        box(top, top_metal2, 20, 94, 60, 96)
        # A strap of exactly 5 um, 3 um from its neighbour
        box(top, top_metal2, 0, 120, 200, 125)
        box(top, top_metal2, 0, 128, 200, 131)
        # A wide L, one arm 5 um from a strap
        box(top, top_metal2, 0, 160, 100, 170)
        box(top, top_metal2, 90, 160, 100, 260)
        box(top, top_metal2, 105, 160, 109, 260)
        # A wide strap 4 um from another for exactly 50 um
        box(top, top_metal2, 0, 200, 50, 206)
        box(top, top_metal2, 0, 210, 50, 216)

    for left, bottom, right, top_edge in misses:
        box(top, top_metal2, left, bottom, right, top_edge)

    layout.write(os.path.join(out_dir, name))


out = globals().get("out")
if out is None:
    sys.exit("make_case.py: -rd out=... is missing")
os.makedirs(out, exist_ok=True)
write(out, "good.gds", True, [])
write(out, "empty.gds", False, [])
write(out, "bad.gds", True, [(0, 300, 60, 306), (0, 310, 60, 312)])
write(out, "bad_pair.gds", True, [(0, 300, 60, 306), (0, 310, 60, 316)])
