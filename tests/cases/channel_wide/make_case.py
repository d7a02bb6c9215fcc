# -----------------------------------------------------------------------------
# make_case.py : top layouts with 30 um and 40 um channels
# -----------------------------------------------------------------------------
#
# python3 tests/cases/channel_wide/make_case.py OUT
#
# Four partitions of the stub view dlp_part.lef (100 by 80 um) in a row.
# good/eco.def  channels of 30 um
# bad/eco.def   channels of 40 um

import os
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from def_writer import CORE_MARGIN_X, CORE_MARGIN_Y, Layout  # noqa: E402

out = sys.argv[1]
for variant, channel in (("good", 30.0), ("bad", 40.0)):
    layout = Layout("dlp_top", 1000, 30)
    for index in range(4):
        layout.place(f"u_part{index}", "dlp_part", CORE_MARGIN_X + 15 + index * (100 + channel),
                     CORE_MARGIN_Y + 30.24, status="FIXED")
    layout.write(os.path.join(out, variant, "eco.def"))
    shutil.copy(os.path.join(os.path.dirname(__file__), "dlp_part.lef"), os.path.join(out, variant))
