# -----------------------------------------------------------------------------
# make_case.py : partition layouts with their hold cell records
# -----------------------------------------------------------------------------
#
# python3 tests/cases/hold_over_budget/make_case.py OUT
#
# 200 cells of 10.89 um2, a delay cell that pads a clock, and hold cells of
# 16.33 um2 listed in the record of the ECO stage.
# good/          two hold cells, 1.47% of the cell area
# extra_margin/  four hold cells, as from a repair with more hold margin (2.89%)
# unrecorded/    good/ and a hold buffer of 7.26 um2 in no list
# gone/          good/ with a listed hold cell that the layout no longer holds

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from def_writer import Layout  # noqa: E402

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
DELAY_CELL = "sg13g2_dlygate4sd3_1"

out = sys.argv[1]
for variant, listed, extra, gone in (("good", 2, 0, 0), ("extra_margin", 4, 0, 0), ("unrecorded", 2, 1, 0),
                                    ("gone", 2, 0, 1)):
    folder = os.path.join(out, variant)
    layout = Layout("dlp_part", 210, 26)
    layout.fill_rows("cell_", "sg13g2_a22oi_1", 2.88, 200)
    lx, ly, _, _ = layout.core()

    # Delay cell in a clock tree, which is no hold cell
    layout.place("clock_core_delay_0", DELAY_CELL, lx, ly + 20 * 3.78)
    layout.connect("clock_core_delayed", [("clock_core_delay_0", "X")], use="CLOCK")

    names = [f"hold{index}" for index in range(1, listed + 1)]
    for index, name in enumerate(names):
        layout.place(name, DELAY_CELL, lx + 10 + 5 * index, ly + 20 * 3.78)
    for index in range(extra):
        layout.place(f"hold{listed + 1 + index}", "sg13g2_buf_1", lx + 60 + 2 * index, ly + 20 * 3.78)
    layout.write(os.path.join(folder, "eco.def"))

    # The record of the layout's own stage
    with open(os.path.join(folder, "hold_cells.eco.txt"), "w") as records:
        for name in names + [f"hold{listed + 1 + index}" for index in range(gone)]:
            records.write(f"{name} {DELAY_CELL}\n")

    # Every listed cell needed in the shift scenes, one in the functional ones
    with open(os.path.join(folder, "eco.hold_share.txt"), "w") as shares:
        shares.write(f"{'scene':<12} {'cells':>8} {'area_um2':>14} {'share_pct':>10}\n")
        total = 200 * 10.8864 + 16.3296 * (listed + 1) + 7.2576 * extra
        for scene in SCENES:
            count = 1 if scene.startswith("func") else listed
            area = 16.3296 * count
            shares.write(f"{scene:<12} {count:>8} {area:>14.0f} {100 * area / total:>10.2f}\n")
