# ----------------------------------------------------------------------------
# compare_timing.py : stand-alone constraints against the level's own
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
KINDS = ("all", "internal", "inputs", "outputs")


class SessionError(Exception):
    pass


def read_session(path, label):
    """Worst slacks {(check, kind): ns or None} and arrivals [(early, late)]."""
    if not path.exists():
        raise SessionError(f"{path.name} missing")
    worst = {}
    arrivals = []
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
        elif fields[0] == "END":
            ended = True
        elif fields[0] != "RESOLVED":
            raise SessionError(f"{path.name}:{number}: unparsed line")
    if not ended:
        raise SessionError(f"{path.name}: session ended early")
    missing = [f"{check} {kind}" for check in CHECKS for kind in KINDS if (check, kind) not in worst]
    if missing:
        raise SessionError(f"{path.name}: no figure for {', '.join(missing)}")
    return worst, arrivals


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
                original, arrivals = read_session(options.dir / f"original_{mode}_{corner}.txt", "original")
                handoff, _ = read_session(options.dir / f"handoff_{mode}_{corner}.txt", "handoff")
            except SessionError as error:
                print(f"FAIL  {item:<20} {error}")
                failures += 1
                continue

            # Output budgets may lose at most the clock path to the reference
            # register, the largest credit the timer can give against it
            bound = max((late - early for early, late in arrivals), default=0.0) + options.tolerance
            faults = []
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
