# -----------------------------------------------------------------------------
# make_case.py : stand-alone constraints with input budgets resolved late
# -----------------------------------------------------------------------------
#
# python3 tests/cases/handoff_sdc_offset/make_case.py \
#         --sdc build/handoff/dlp_part/dlp_part_func_slow.sdc \
#         --original build/handoff/work/dlp_part/original_func_slow.txt --out OUT
#
# OUT/dlp_part_func_slow.sdc   every set_input_delay -max 0.3 ns later
# OUT/original_func_slow.txt   the worst slacks under the level's constraints

import argparse
import re
import shutil
from pathlib import Path

OFFSET_NS = 0.3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--original", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    def later(match):
        return f"{match.group(1)}{float(match.group(2)) + OFFSET_NS:.4f}"

    text = options.sdc.read_text()
    changed, count = re.subn(r"^(\s*set_input_delay -clock \w+ -max )([-\d.]+)", later, text, flags=re.M)
    if count == 0:
        raise SystemExit(f"make_case.py: no resolved input delay in {options.sdc}")

    shutil.rmtree(options.out, ignore_errors=True)
    options.out.mkdir(parents=True)
    (options.out / options.sdc.name).write_text(changed)
    shutil.copy(options.original, options.out / options.original.name)
    print(f"make_case.py: {count} input delays moved {OFFSET_NS} ns")


main()
