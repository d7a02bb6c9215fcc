#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate.py : routed results of each level against the pending list
# ----------------------------------------------------------------------------
"""Fail on a routed level's faults unless signoff/pending lists them.

A pending row is ``NAME:CHECK[:ITEM]  reason``, as sign-off reads it, or
``flow:NAME:CHECK[:ITEM]  reason`` for a miss that the flow's own figures show
and sign-off does not. A row without an item lets every item of that check
through. A missing or unreadable report fails.
"""

import argparse
import re
import sys
from pathlib import Path

COUNTS = {
    "unrouted_nets": "routing",
    "router_violations": "routing",
    "antenna_violations": "antenna",
    "illegal_macros": "macros",
    "floating_supply_pins": "grid",
    "unconstrained_endpoints": "constrained",
    "unmatched_constraints": "sdc",
}


def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        key = text.split()[0]
        parts = key.split(":")
        if parts[0] == "flow":
            parts = parts[1:]
        if len(parts) < 2:
            continue
        rows.append((parts[0], parts[1], ":".join(parts[2:]) or None))
    return rows


def pending(rows, level, check, item):
    for name, listed_check, listed_item in rows:
        if name == level and listed_check == check and listed_item in (None, item):
            return True
    return False


def read_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        counts[fields[0]] = int(fields[1])
    missing = set(COUNTS) - set(counts)
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(sorted(missing))}")
    return counts


def read_slack(path):
    """Worst slack per check and scene from the summary's second table."""
    worst = {}
    pattern = re.compile(r"^(setup|hold)\s+(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            check, scene, wns, _ = match.groups()
            worst[(check, scene)] = float(wns)
    if not worst:
        raise ValueError(f"{path}: no slack table")
    return worst


def scene_item(check, scene):
    mode, _, corner = scene.partition("_")
    corner_name = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}.get(corner, corner)
    return f"{check}/{mode}/{corner_name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=BUILD_DIR")
    parser.add_argument("--stage", default="route")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    faults = []
    passed = []
    for entry in args.level:
        level, _, folder = entry.partition("=")
        folder = Path(folder)
        try:
            counts = read_counts(folder / f"{args.stage}.checks.txt")
            slack = read_slack(folder / f"{args.stage}.summary.txt")
            overflow = int((folder / "groute.overflow.txt").read_text().split()[0])
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{level}: {error}")
            continue

        for name, check in COUNTS.items():
            value = counts[name]
            label = f"{level}:{check}:{name}"
            if value == 0:
                passed.append(label)
            elif pending(rows, level, check, name):
                print(f"PENDING {label} = {value}")
            else:
                faults.append(f"{label} = {value}")

        label = f"{level}:routing:overflow"
        if overflow == 0:
            passed.append(label)
        elif pending(rows, level, "routing", "overflow"):
            print(f"PENDING {label} = {overflow} congested gcell edges over their tracks at global route")
        else:
            faults.append(f"{label} = {overflow} congested gcell edges over their tracks at global route")

        for (check, scene), wns in sorted(slack.items()):
            item = scene_item(check, scene)
            label = f"{level}:slack:{item}"
            if wns >= 0:
                passed.append(label)
            elif pending(rows, level, "slack", item):
                print(f"PENDING {label} = {wns:.3f} ns")
            else:
                faults.append(f"{label} = {wns:.3f} ns")

    for label in passed:
        print(f"PASS {label}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"gate: {len(passed)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
