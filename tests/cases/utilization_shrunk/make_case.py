# -----------------------------------------------------------------------------
# make_case.py : partition layouts at 62% and with the outline cut by 10%
# -----------------------------------------------------------------------------
#
# python3 tests/cases/utilization_shrunk/make_case.py OUT
#
# good/eco.def  564 cells of 10.89 um2 over 210 sites by 26 rows (62.0%)
# bad/eco.def   the same cells over 189 sites by 26 rows (68.9%)

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from def_writer import Layout  # noqa: E402

out = sys.argv[1]
for variant, sites in (("good", 210), ("bad", 189)):
    layout = Layout("dlp_part", sites, 26)
    layout.fill_rows("cell_", "sg13g2_a22oi_1", 2.88, 564)
    layout.write(os.path.join(out, variant, "eco.def"))
