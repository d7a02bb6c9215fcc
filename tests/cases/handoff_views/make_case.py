# -----------------------------------------------------------------------------
# make_case.py : hand-off views of a level with one fault each
# -----------------------------------------------------------------------------
#
# python3 tests/cases/handoff_views/make_case.py --level dlp_part \
#         --views build/handoff/dlp_part --out OUT
#
# good/           every view as built
# pin_direction/  LEF with cfg_valid turned into an output
# no_supply/      power netlist without its VDD port and one cell
# outline/        LEF 0.48 um wider than the layout
# no_arcs/        typical Liberty without the checks of cfg_valid
# shift_clock/    slow shift Liberty with clk_fe a plain input
# no_shift_arcs/  fast shift Liberty without the checks of rst_fe_n
# no_gds/         no GDS

import argparse
import re
import shutil
from pathlib import Path

PIN = "cfg_valid"
SHIFT_PIN = "rst_fe_n"
SHIFT_CLOCK = "clk_fe"


def views(level):
    return [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_power.v",
            f"{level}_slow.lib", f"{level}_typ.lib", f"{level}_fast.lib",
            f"{level}_shift_slow.lib", f"{level}_shift_typ.lib", f"{level}_shift_fast.lib"]


def make_case(out, name, source, level, edits=None, drop=()):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for view in views(level):
        if view in drop:
            continue
        if edits and view in edits:
            text = (source / view).read_text()
            changed = edits[view](text)
            if changed == text:
                raise SystemExit(f"make_case.py: the {name} edit left {view} unchanged")
            (folder / view).write_text(changed)
        else:
            (folder / view).symlink_to((source / view).resolve())


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("make_case.py: unbalanced braces")


def turn_output(text):
    start = text.index(f"PIN {PIN}\n")
    end = text.index(f"END {PIN}\n", start)
    return text[:start] + text[start:end].replace("DIRECTION INPUT", "DIRECTION OUTPUT") + text[end:]


def widen(text):
    def wider(match):
        return f"SIZE {float(match.group(1)) + 0.48:.3f} BY {match.group(2)} ;"
    return re.sub(r"SIZE ([\d.]+) BY ([\d.]+) ;", wider, text, count=1)


def drop_supply(text):
    text = re.sub(r"^\s*inout VDD;\n", "", text, count=1, flags=re.M)
    cell = re.search(r"^ sg13g2_(?!fill)\w+ [^\n]*\(.*?\);\n", text, flags=re.M | re.S)
    return text[:cell.start()] + text[cell.end():]


def drop_checks(text, pin_name=PIN):
    start = text.index(f'pin("{pin_name}")')
    end = block_end(text, start)
    pin = text[start:end]
    while "timing()" in pin:
        timing = pin.index("timing()")
        pin = pin[:timing] + pin[block_end(pin, timing):]
    return text[:start] + pin + text[end:]


def drop_clock(text):
    start = text.index(f'pin("{SHIFT_CLOCK}")')
    end = block_end(text, start)
    return text[:start] + text[start:end].replace("clock : true;", "", 1) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    level, source, out = options.level, options.views, options.out

    make_case(out, "good", source, level)
    make_case(out, "pin_direction", source, level, {f"{level}.lef": turn_output})
    make_case(out, "no_supply", source, level, {f"{level}_power.v": drop_supply})
    make_case(out, "outline", source, level, {f"{level}.lef": widen})
    make_case(out, "no_arcs", source, level, {f"{level}_typ.lib": drop_checks})
    make_case(out, "shift_clock", source, level, {f"{level}_shift_slow.lib": drop_clock})
    make_case(out, "no_shift_arcs", source, level,
              {f"{level}_shift_fast.lib": lambda text: drop_checks(text, SHIFT_PIN)})
    make_case(out, "no_gds", source, level, drop=(f"{level}.gds",))


main()
