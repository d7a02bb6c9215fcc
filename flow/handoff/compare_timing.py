# ----------------------------------------------------------------------------
# compare_timing.py : stand-alone constraints against the level's own
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
KINDS = ("all", "internal", "inputs", "outputs")


class SessionError(Exception):
    pass


def library_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match:
                return match.group(1)
    raise SessionError(f"{path}: no library group")


def view_mode(name, corner):
    """Mode of a view from its library name (dlp_part_slow, dlp_part_shift_slow)."""
    if name.endswith(f"_shift_{corner}"):
        return "shift"
    return "func" if name.endswith(f"_{corner}") else None


def read_session(path, label):
    """Worst slacks {(check, kind): ns or None}, arrivals [(early, late)] and
    the block views read."""
    if not path.exists():
        raise SessionError(f"{path.name} missing")
    worst = {}
    arrivals = []
    views = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "SESSION":
            if fields[1] != label:
                raise SessionError(f"{path.name}: a {fields[1]} session, not {label}")
        elif fields[0] == "WORST" and len(fields) == 4:
            worst[(fields[1], fields[2])] = None if fields[3] == "-" else float(fields[3])
        elif fields[0] == "ARRIVAL" and len(fields) == 6:
            arrivals.append((float(fields[4]), float(fields[5])))
        elif fields[0] == "VIEW" and len(fields) == 2:
            views.append(fields[1])
        elif fields[0] == "END":
            ended = True
        elif fields[0] != "RESOLVED":
            raise SessionError(f"{path.name}:{number}: unparsed line")
    if not ended:
        raise SessionError(f"{path.name}: session ended early")
    missing = [f"{check} {kind}" for check in CHECKS for kind in KINDS if (check, kind) not in worst]
    if missing:
        raise SessionError(f"{path.name}: no figure for {', '.join(missing)}")
    return worst, arrivals, views


def figure(value):
    return "-" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.001, help="ns")
    options = parser.parse_args()

    failures = 0
    rows = []
    for mode in options.modes:
        for corner in options.corners:
            item = f"timing/{mode}_{corner}"
            try:
                original, arrivals, views = read_session(options.dir / f"original_{mode}_{corner}.txt", "original")
                handoff, _, handoff_views = read_session(options.dir / f"handoff_{mode}_{corner}.txt", "handoff")
                names = {view: library_name(view) for view in views + handoff_views}
            except (SessionError, OSError) as error:
                print(f"FAIL  {item:<20} {error}")
                failures += 1
                continue

            # Output budgets may lose at most the clock path to the reference
            # register, the largest credit the timer can give against it
            bound = max((late - early for early, late in arrivals), default=0.0) + options.tolerance
            # Blocks are timed through their own views of the same mode and corner
            faults = [f"{view}: library {names[view]}, not a {mode} view at {corner}"
                      for view in views + handoff_views if view_mode(names[view], corner) != mode]
            if sorted(views) != sorted(handoff_views):
                faults.append(f"block views differ: {' '.join(views)} against {' '.join(handoff_views)}")
            for check in CHECKS:
                for kind in KINDS:
                    before, after = original[(check, kind)], handoff[(check, kind)]
                    if before is None or after is None:
                        if before != after:
                            faults.append(f"{check} {kind}: {figure(before)} against {figure(after)}")
                        continue
                    loss = before - after
                    exact = abs(loss) <= options.tolerance
                    on_outputs = kind == "outputs" or (kind == "all" and after == handoff[(check, "outputs")])
                    if not exact and not (on_outputs and -options.tolerance <= loss <= bound):
                        faults.append(f"{check} {kind}: {figure(before)} with the level's constraints, "
                                      f"{figure(after)} stand-alone")
            rows.append((mode, corner, original, handoff))
            detail = (f"setup {figure(original[('setup', 'all')])} / {figure(handoff[('setup', 'all')])}, "
                      f"hold {figure(original[('hold', 'all')])} / {figure(handoff[('hold', 'all')])} ns")
            print(f"{'FAIL' if faults else 'PASS'}  {item:<20} {detail}")
            for fault in faults:
                print(f"      {fault}")
            failures += bool(faults)

    print()
    print(f"Worst slack in ns, the level's constraints / stand-alone, tolerance {options.tolerance} ns")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} " + " ".join(f"{kind:>17}" for kind in KINDS))
    for mode, corner, original, handoff in rows:
        for check in CHECKS:
            cells = [f"{figure(original[(check, kind)])}/{figure(handoff[(check, kind)])}" for kind in KINDS]
            print(f"{mode:<6} {corner:<6} {check:<6} " + " ".join(f"{cell:>17}" for cell in cells))

    if failures:
        print(f"SDC CHECK FAIL {options.level}: {failures} failed")
        return 1
    print(f"SDC CHECK PASS {options.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
