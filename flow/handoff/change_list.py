#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_list.py : hand-off change list of a metal-only ECO
# ----------------------------------------------------------------------------
"""Write the change list of a metal-only ECO from the mapping report, the
layout stage's records, the mask comparison and the ECO's sign-off report.
Fails when any of them is missing or holds no figure that it needs."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def need(path):
    if not Path(path).is_file():
        sys.exit(f"change_list: no {path}")
    return Path(path).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", required=True, help="mapping report")
    parser.add_argument("--nets", required=True, help="nets that the ECO touched")
    parser.add_argument("--hold", required=True, help="spare delay cells taken for hold")
    parser.add_argument("--diodes", required=True, help="spare diodes taken for antennas")
    parser.add_argument("--masks", required=True, help="layers whose shapes differ from the base's GDS")
    parser.add_argument("--signoff", required=True, help="report.json of the ECO's sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Spares used, by kind and island
    gates = re.findall(r"^\s+(spare_(\d+)_\S+)\s+(sg13g2_\S+)\s+\(\s*([\d.]+),\s*([\d.]+)\)", need(args.map), re.M)
    repeats = re.findall(r"^\s+(\S+): (\d+) um to (\d+) loads, through (.*)$", need(args.map), re.M)
    if not gates:
        sys.exit("change_list: the mapping report lists no gate")
    used = defaultdict(Counter)
    places = defaultdict(list)
    for name, island, master, x, y in gates:
        used[master][f"spare_{island}"] += 1
        places[f"spare_{island}"].append((float(x), float(y)))
    for _, _, _, chain in repeats:
        for spare in chain.split():
            island = "_".join(spare.split("_")[:2])
            master = "sg13g2_" + "_".join(spare.split("_")[2:-1])
            used[master][island] += 1
    for kind, path in (("hold", args.hold), ("diode", args.diodes)):
        for line in need(path).splitlines():
            if line.strip():
                spare = line.split()[0]
                island = "_".join(spare.split("_")[:2])
                master = "sg13g2_" + "_".join(spare.split("_")[2:-1])
                used[master][island] += 1

    nets = [line.strip() for line in need(args.nets).splitlines() if line.strip()]
    # New nets are the difference's and the hold mends' (eco_lanes*) and the
    # outputs of spare buffers on a repeated net (NET_repeat_N)
    added = [net for net in nets if net.startswith("eco_lanes") or re.search(r"_repeat_\d+$", net)]
    masks = need(args.masks)

    report = json.loads(need(args.signoff))
    figures = report.get("figures", {})
    frozen = {name: figures.get(name) for name in
              ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")}
    missing = [name for name, value in frozen.items() if value is None]
    if missing:
        sys.exit(f"change_list: the sign-off report has no {', '.join(missing)}")

    with open(args.out, "w") as out:
        out.write("Change list of the lane-enable ECO on the base top\n\n")
        out.write("Spares used, by kind and island\n\n")
        out.write(f"{'cell':24s} {'used':>5s}  islands\n")
        total = 0
        for master in sorted(used):
            count = sum(used[master].values())
            total += count
            islands = " ".join(f"{island}:{number}" for island, number in sorted(used[master].items()))
            out.write(f"{master:24s} {count:5d}  {islands}\n")
        out.write(f"{'all':24s} {total:5d}\n\n")
        out.write(f"Nets: {len(added)} added, {len(nets) - len(added)} base nets rerouted with new pins\n")
        out.write(f"Long wires repeated: {len(repeats)}\n\n")
        out.write("Layers whose shapes differ from the base's GDS\n\n")
        out.write(masks)
        out.write("\nSign-off frozen figures\n\n")
        for name, value in frozen.items():
            out.write(f"{name:16s} {value}\n")
    print(f"change_list: {total} spares, {len(added)} nets added, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
