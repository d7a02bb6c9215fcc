#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture_marks.py : spare cells and an ECO's nets drawn on a layout picture
# ----------------------------------------------------------------------------
"""Draw the spare cells of a DEF, and the nets of an ECO, on a picture of the
whole die that picture.tcl made, with ImageMagick's draw primitives.

Idle spares are drawn as hollow squares, spares that the ECO took as filled
ones, and each net named by --nets as lines from its driver to its loads."""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="change list or mapping report naming the spares taken")
    parser.add_argument("--nets", help="file with one net a line to draw")
    args = parser.parse_args()

    units = 1000.0
    die = None
    places = {}
    nets = {}
    wanted = set()
    if args.nets:
        wanted = {line.split()[0] for line in open(args.nets) if line.strip()}
    section = None
    current = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    rest = match.group(2)
                elif current:
                    rest = line
                else:
                    continue
                if current in wanted and "ROUTED" not in rest and "NEW" not in rest:
                    for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                        nets.setdefault(current, []).append(inst.replace("\\", ""))
                if ";" in rest or "+" in rest:
                    current = None
    if die is None:
        sys.exit(f"picture_marks: no DIEAREA in {args.def_file}")

    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width, height = int(size[0]), int(size[1])

    def pixel(point):
        x = (point[0] - die[0]) / (die[2] - die[0]) * width
        y = (die[3] - point[1]) / (die[3] - die[1]) * height
        return x, y

    used = set()
    if args.used:
        used = set(re.findall(r"\b(spare_\d+_[a-z0-9_]+_\d+)\b", open(args.used).read()))

    draw = []
    for name, net_insts in nets.items():
        points = [pixel(places[inst]) for inst in net_insts if inst in places]
        for point in points[1:]:
            draw.append(f"line {points[0][0]:.1f},{points[0][1]:.1f} {point[0]:.1f},{point[1]:.1f}")
    lines = ["-stroke", "#ff2020", "-strokewidth", "2", "-fill", "none"]
    for command in draw:
        lines += ["-draw", command]
    idle, taken = [], []
    for name, place in places.items():
        if name.startswith("spare_") and "_tie_" not in name:
            x, y = pixel(place)
            box = f"rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}"
            (taken if name in used else idle).append(box)
    marks = ["-stroke", "#00ffff", "-strokewidth", "1", "-fill", "none"]
    for command in idle:
        marks += ["-draw", command]
    marks += ["-stroke", "#ffff00", "-fill", "#ffff00"]
    for command in taken:
        marks += ["-draw", command]
    subprocess.run(["magick", args.picture] + lines + marks + [args.out], check=True)
    print(f"picture_marks: {len(idle)} idle and {len(taken)} taken spares, {len(nets)} nets, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
