#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_compare.py : flat top's worst paths against sign-off's reports
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CLASSES = ("setup", "hold", "recovery", "removal", "gating_setup", "gating_hold")


def number(value, form):
    return "-" if value is None else format(value, form)


def ended(path):
    return path.is_file() and any(line.split("\t")[0] == "END" for line in path.read_text().splitlines())


def read_flat(path):
    """Worst slack and startpoint of each class and endpoint of a session."""
    ends = {}
    for line in path.read_text().splitlines():
        kind, slack, end, start = line.split("\t")
        if (kind, end) not in ends or float(slack) < ends[(kind, end)][0]:
            ends[(kind, end)] = (float(slack), start)
    return ends


def read_pins(path):
    """Worst slack through each partition input of a session, which sign-off
    times as an endpoint at the partition pin."""
    pins = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "PIN_SLACK":
            _, kind, pin, slack = fields
            pins[(kind, pin)] = (float(slack), "-")
    return pins


def read_signoff(path, gating):
    """The same from sign-off's timing facts. A clock gate's enable is known by
    the flat session's class of that endpoint, since the facts name no cell."""
    ends = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        side, role, _, slack, end, start = fields[1:7]
        if role in ("recovery", "removal"):
            kind = role
        elif end in gating:
            kind = "gating_setup" if side == "max" else "gating_hold"
        else:
            kind = "setup" if side == "max" else "hold"
        if (kind, end) not in ends or float(slack) < ends[(kind, end)][0]:
            ends[(kind, end)] = (float(slack), start)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-dir", required=True, type=Path)
    parser.add_argument("--signoff-dir", required=True, type=Path)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.010)
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    def inside(name):
        return any(name.startswith(block + "/") for block in args.blocks)

    lines = [f"Worst {args.count} paths of the top in each class, flat check against sign-off (ns)", ""]
    summary = []
    for mode in args.modes:
        for corner in args.corners:
            session = args.flat_dir / f"{mode}_{corner}.txt"
            table = args.flat_dir / f"{mode}_{corner}.ends.tsv"
            facts = sorted((args.signoff_dir / mode).glob(f"{corner}_*/sta.tsv"))
            if not ended(session) or not table.is_file():
                sys.exit(f"flat_compare: no ended session {session} with its table {table}")
            if len(facts) != 1:
                sys.exit(f"flat_compare: no single sign-off corner {corner} in {args.signoff_dir / mode}")
            flat = read_flat(table)
            gating = {end for kind, end in flat if kind.startswith("gating")}
            signoff = read_signoff(facts[0], gating)
            pins = read_pins(session)
            if not pins:
                sys.exit(f"flat_compare: {session} holds no slack through the partition pins")

            for kind in CLASSES:
                worst_signoff = sorted((value[0], end) for (other, end), value in signoff.items() if other == kind)
                worst_flat = sorted([(value[0], end) for (other, end), value in flat.items()
                                     if other == kind and not inside(end)] +
                                    [(value[0], end) for (other, end), value in pins.items() if other == kind])
                ends = []
                for _, end in worst_signoff[:args.count] + worst_flat[:args.count]:
                    if end not in ends:
                        ends.append(end)
                if not ends:
                    continue
                lines.append(f"{mode} {corner} {kind}")
                lines.append(f"  {'flat':>8} {'sign-off':>8} {'diff':>8}  {'path':<14} endpoint <- startpoint")
                counts = {}
                for end in ends:
                    flat_slack, flat_start = flat.get((kind, end), pins.get((kind, end), (None, "-")))
                    signoff_slack, signoff_start = signoff.get((kind, end), (None, "-"))
                    start = flat_start if flat_start != "-" else signoff_start
                    if (kind, end) in pins or flat_slack is None:
                        path = "partition pin"
                    elif "/" not in start or "/" not in end:
                        path = "port"
                    elif inside(start):
                        path = "from partition"
                    else:
                        path = "top"
                    if flat_slack is None or signoff_slack is None:
                        diff = None
                    else:
                        diff = round(flat_slack - signoff_slack, 4) + 0.0
                    counts.setdefault(path, []).append(diff)
                    lines.append(f"  {number(flat_slack, '.4f'):>8} {number(signoff_slack, '.4f'):>8} "
                                 f"{number(diff, '+.4f'):>8}  {path:<14} {end} <- {start}")
                lines.append("")
                for path, diffs in counts.items():
                    known = [diff for diff in diffs if diff is not None]
                    text = f"{mode} {corner} {kind}: {len(diffs)} {path}"
                    if known:
                        worst = max(known, key=abs)
                        within = sum(1 for diff in known if abs(diff) <= args.tolerance)
                        text += f", {within} within {args.tolerance * 1000:g} ps, largest difference {worst:+.4f} ns"
                    summary.append(text)

    args.output.write_text("\n".join(lines + ["Summary"] + summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
