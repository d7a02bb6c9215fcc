# -----------------------------------------------------------------------------
# topmetal2.py : TopMetal2 spacing of wide lines in a level's GDS
# -----------------------------------------------------------------------------
#
# klayout -zz -rd gds=GDS -rd top=CELL -r checks/topmetal2.py

import sys

import pya

# GDS layers of the kit, drawing purpose
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)

# A line wider than this needs the space from every line beside it that runs
# along it for more than the run (the kit's rule TM2.bR)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"topmetal2.py: -rd {name}=... is missing")
    return value


def shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def main():
    gds_file = argument("gds")
    top_name = argument("top")

    layout = pya.Layout()
    layout.read(gds_file)
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL  topmetal2/read        no cell {top_name} in {gds_file}")
        sys.exit(1)

    # A level always carries TopMetal1, so an empty one means the file is
    # not the routed level
    top_metal1 = shapes(layout, top, TOP_METAL1).count()
    top_metal2 = shapes(layout, top, TOP_METAL2).merged()
    lines = top_metal2.count()
    print(f"{'PASS' if top_metal1 else 'FAIL'}  topmetal2/read        {top_name}: "
          f"{top_metal1} TopMetal1 shapes, {lines} merged TopMetal2 shapes")
    if top_metal1 == 0:
        sys.exit(1)
    if lines == 0:
        print(f"      TopMetal2 is empty in {top_name}")

    # Wide parts are those that survive shrinking by half the width limit,
    # so a line of exactly 5 um drops out. A close pair counts where one of
    # its edges runs along a wide part for more than the run. Notches count
    # too, since a wide U holds two lines side by side.
    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu))
    run = int(round(RUN_UM / dbu))
    wide = top_metal2.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = top_metal2.space_check(int(round(SPACE_UM / dbu)), False, pya.Region.Euclidian,
                                   None, run + 1, None)
    misses = []
    for pair in close.each():
        along = max((pya.Edges(edge) & wide_edges).length() for edge in (pair.first, pair.second))
        if along > run:
            misses.append(pair)

    for pair in misses[:5]:
        box = pair.bbox()
        print(f"      near ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"space {pair.distance() * dbu:.2f} um")
    passed = not misses
    print(f"{'PASS' if passed else 'FAIL'}  topmetal2/wide_space  {wide.count()} parts wider than "
          f"{WIDE_UM} um, {close.count()} places under {SPACE_UM} um over more than {RUN_UM} um, "
          f"{len(misses)} of them beside a wide part")
    print(f"TOPMETAL2 CHECK {'PASS' if passed else 'FAIL'} {top_name}")
    sys.exit(0 if passed else 1)


main()
