#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_compare.py : a partition view's port checks against its timer
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TABLE = re.compile(r"^\s*(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{")


class ViewError(Exception):
    pass


def view_checks(path):
    """Zero-slew value of each setup and hold arc, keyed by input pin,
    related pin, edge of the input and check."""
    lines = path.read_text().splitlines()
    checks = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for number, line in enumerate(lines, 1):
        text = re.sub(r"/\*.*?\*/", "", line)
        match = HEADER.match(text)
        if match and match.group(1) == "pin":
            pin, pin_depth = match.group(2), depth
        elif TIMING.match(text) and pin is not None:
            timing, timing_depth = {"tables": {}}, depth
        elif timing is not None and TABLE.match(text):
            table, table_depth = TABLE.match(text).group(1), depth
            timing["tables"][table] = []
        elif timing is not None:
            attribute = re.match(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', text)
            if attribute:
                timing[attribute.group(1)] = attribute.group(2).strip()
            values = re.match(r'^\s*values\s*\(\s*(.*)$', text)
            if values and table is not None:
                timing["tables"][table].append(values.group(1))
            elif table is not None and timing["tables"][table] and text.strip().startswith('"'):
                timing["tables"][table].append(text.strip())
        depth += text.count("{") - text.count("}")
        if table is not None and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing_depth:
            kind = timing.get("timing_type", "")
            check = "setup" if kind.startswith("setup_") else "hold" if kind.startswith("hold_") else None
            if check and "related_pin" in timing:
                for edge, rows in timing["tables"].items():
                    first = re.search(r'"\s*([-+0-9.eE]+)', " ".join(rows))
                    if not first:
                        raise ViewError(f"{path}:{number}: no values in the {edge} table of {pin}")
                    key = (pin, timing["related_pin"], edge, check)
                    checks[key] = max(checks.get(key, float("-inf")), float(first.group(1)))
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise ViewError(f"{path}: unbalanced groups")
    if not checks:
        raise ViewError(f"{path}: no setup or hold arcs")
    return checks


def session_margins(path, corner):
    if not path.is_file():
        raise ViewError(f"no margins file {path}")
    records = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not records or records[0][0] != "SESSION" or records[-1] != ["END"]:
        raise ViewError(f"{path}: the session did not end")
    if records[0][2:] != [corner]:
        raise ViewError(f"{path}: a session of corner {records[0][2:]}, not {corner}")
    margins = []
    for fields in records[1:-1]:
        if fields[0] == "MARGIN":
            if len(fields) != 8:
                raise ViewError(f"{path}: unparsed line {fields}")
            _, port, clock, edge, check, kind, value, end = fields
            margins.append((port, clock, edge, check, kind, float(value), end))
        elif fields[0] not in ("GATES", "PORTS"):
            raise ViewError(f"{path}: unparsed line {fields}")
    if not margins:
        raise ViewError(f"{path}: no margins")
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "MARGINS", "VIEW"), required=True,
                        help="corner, margins file of view_margins.tcl and the view's Liberty")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    args = parser.parse_args()

    failures = 0

    def result(passed, item, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")
        failures += 0 if passed else 1

    for corner, margins_file, view_file in args.corner:
        try:
            margins = session_margins(Path(margins_file), corner)
            checks = view_checks(Path(view_file))
        except (OSError, ViewError) as error:
            result(False, f"view {corner}", str(error))
            continue

        # Worst margin of each arc, and the worst at a clock gate
        worst = {}
        gating = {}
        for port, clock, edge, check, kind, value, end in margins:
            key = (port, clock, edge, check)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, end)
            if kind == "gating" and (key not in gating or value > gating[key][0]):
                gating[key] = (value, end)

        print(f"Port checks of {args.level} at {corner}, view {view_file} (ns)")
        print(f"  {'port':<14} {'clock':<8} {'edge':<4} {'check':<5} {'gating':>8} {'worst':>8} {'view':>8} "
              f"{'hidden':>8}  end")
        hidden_worst = {}
        for key in sorted(worst):
            port, clock, edge, check = key
            value, end = worst[key]
            gate = gating.get(key, (None, ""))[0]
            view = checks.get(key)
            hidden = None if view is None else value - view
            shown = "-" if gate is None else f"{gate:.4f}"
            print(f"  {port:<14} {clock:<8} {edge:<4} {check:<5} {shown:>8} {value:8.4f} "
                  f"{'-' if view is None else format(view, '.4f'):>8} "
                  f"{'-' if hidden is None else format(hidden, '+.4f'):>8}  {end}")
            item = f"{check} {corner}"
            if view is None:
                result(False, item, f"{port} has no {check} arc to {clock} for a {edge}, though it reaches {end}")
                continue
            if item not in hidden_worst or hidden > hidden_worst[item][0]:
                hidden_worst[item] = (hidden, key, end)
            if gate is not None:
                item = f"gating {check} {corner}"
                if item not in hidden_worst or gate - view > hidden_worst[item][0]:
                    hidden_worst[item] = (gate - view, key, gating[key][1])
        for item, (hidden, key, end) in sorted(hidden_worst.items()):
            port, clock, edge, check = key
            detail = (f"{port} {edge} to {clock}: the view is {hidden * 1000:+.1f} ps short of the timer's "
                      f"margin at {end}, tolerance {args.tolerance * 1000:g} ps")
            result(hidden <= args.tolerance, item, detail)

    if failures:
        print(f"VIEW CHECK FAIL {args.level}: {failures} failed")
        return 1
    print(f"VIEW CHECK PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
