# -----------------------------------------------------------------------------
# edit.py : a level's layout with one mirrored macro set upright
# -----------------------------------------------------------------------------
#
# python3 tests/cases/macro_upright/edit.py IN.def OUT.def MASTER
#
# The first instance of MASTER in the file that is mirrored about the x axis
# (FS) is set to N at the same location: the upper cluster store in the
# partition, a lane FIFO in the top.

import re
import sys

in_file, out_file, master = sys.argv[1:4]
pattern = re.compile(rf"^(\s*- \S+ {re.escape(master)} .*\(\s*-?\d+\s+-?\d+\s*\)\s*)FS(\s*;?\s*)$")

edited = None
with open(in_file) as source, open(out_file, "w") as out:
    for line in source:
        match = pattern.match(line) if edited is None else None
        if match:
            line = f"{match.group(1)}N{match.group(2)}"
            edited = line.split()[1]
        out.write(line)

if edited is None:
    sys.exit(f"edit.py: no mirrored {master} in {in_file}")
print(f"edit.py: {edited} set upright")
