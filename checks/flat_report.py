#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_report.py : limits on the flat timing and clock tree records
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict
from pathlib import Path


# Messages of the timer that tell of an object or command that matched nothing
UNMATCHED = ("not found", "does nothing", "matches nothing")

# Classes of checks, as the sessions name them, and their titles
CLASSES = {"setup": "setup", "recovery": "recovery", "gating_setup": "gating setup",
           "hold": "hold", "removal": "removal", "gating_hold": "gating hold"}

# Clock pins measured for the tree
TREE_SINKS = ("flop", "gated", "gate")


def read_session(path):
    """Records of one session, by kind, or None if the session did not end."""
    records = defaultdict(list)
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        records[fields[0]].append(fields[1:])
    if "END" not in records:
        return None
    return records


def spread(values):
    return max(values) - min(values) if values else 0.0


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def add(self, text=""):
        self.lines.append(text)

    def verdict(self, passed, text):
        self.add(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        self.add("NOTE " + text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--skew-partition", type=float, required=True)
    parser.add_argument("--skew-block", type=float, required=True)
    parser.add_argument("--insertion-partition", type=float, required=True)
    parser.add_argument("--insertion-block", type=float, required=True)
    parser.add_argument("--insertion-to-partition", type=float, required=True)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--paths", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    flat = bool(args.blocks)
    report.add(f"Flat timing and clock tree of {args.level}"
               + (f" with {' '.join(args.blocks)}" if flat else " alone"))
    report.add()

    # Sessions
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            path = args.dir / f"{mode}_{corner}.txt"
            records = read_session(path)
            report.verdict(records is not None, f"session {mode} {corner} ended ({path})")
            if records is not None:
                sessions[(mode, corner)] = records
    report.add()

    # Constraints and parasitics
    for (mode, corner), records in sessions.items():
        lines = [line for (line,) in records.get("SDC_WARNING", [])]
        if len(lines) != int(records["SDC_WARNINGS"][0][0]):
            report.verdict(False, f"constraints {mode} {corner}: warning records incomplete")
        unmatched = [line for line in lines if any(mark in line for mark in UNMATCHED)]
        report.verdict(not unmatched, f"constraints {mode} {corner}: {len(unmatched)} unmatched objects "
                       f"or commands without effect")
        for line in unmatched:
            report.add(f"     {line}")
        for line in lines:
            if line not in unmatched:
                report.note(f"constraints {mode} {corner}: {line}")
        for clock, pin in records.get("REFERENCE", []):
            report.note(f"constraints {mode} {corner}: port budgets of {clock} against {pin}")
        spefs = records.get("PARASITICS", [])
        scopes = {scope for scope, _ in spefs}
        wrong = [f"{scope} {path}" for scope, path in spefs if Path(path).name != f"{corner}.spef"]
        missing = [scope for scope in [args.level] + args.blocks if scope not in scopes]
        report.verdict(bool(spefs) and not wrong and not missing,
                       f"parasitics {mode} {corner}: {len(spefs)} files read, "
                       + (f"{len(wrong)} not of the {corner} corner" if wrong else f"all of the {corner} corner")
                       + (f", none for {' '.join(missing)}" if missing else ""))
        for line in wrong:
            report.add(f"     {line}")
        unannotated = int(records["UNANNOTATED"][0][0])
        timing_warnings = int(records["TIMING_WARNINGS"][0][0])
        report.verdict(unannotated == 0 and timing_warnings == 0,
                       f"parasitics {mode} {corner}: {unannotated} loaded drivers without parasitics, "
                       f"{timing_warnings} warnings at the first timing update")
        for (name,) in records.get("UNANNOTATED_PIN", [])[:20]:
            report.add(f"     {name}")
        for (line,) in records.get("TIMING_WARNING", [])[:20]:
            report.add(f"     {line}")
        for (line,) in records.get("TIMING_NOTE", []):
            report.note(f"timing {mode} {corner}: {line}")
    report.add()

    # Slack by path group
    report.add("Slack by path group (ns)")
    report.add(f"{'mode':<6} {'corner':<6} {'group':<14} {'check':<6} {'wns':>9} {'tns':>11} "
               f"{'endpoints':>9} {'failing':>8}")
    worst = {}
    for (mode, corner), records in sessions.items():
        for group, check, wns, tns, endpoints, failing in records.get("TIMING", []):
            report.add(f"{mode:<6} {corner:<6} {group:<14} {check:<6} {float(wns):9.3f} {float(tns):11.3f} "
                       f"{int(endpoints):9d} {int(failing):8d}")
            key = (mode, corner, check)
            worst[key] = min(worst.get(key, float("inf")), float(wns))
    report.add()
    for (mode, corner, check), wns in sorted(worst.items()):
        report.verdict(wns >= 0, f"{check} {mode} {corner}: worst slack {wns:.3f} ns")
    for (mode, corner), records in sessions.items():
        for check, slack, group, start, end in records.get("FAILING", []):
            report.add(f"     {mode} {corner} {check} {float(slack):8.3f}  {group:<12} {start} -> {end}")
        if not records.get("TIMING"):
            report.verdict(False, f"timing {mode} {corner}: no timed path group")
    report.add()

    # Paths across block pins
    if flat:
        for (mode, corner), records in sessions.items():
            for check in ("setup", "hold"):
                rows = [row for row in records.get("CROSSING", []) if row[0] == check]
                report.add(f"Worst {check} paths across a partition pin, {mode} {corner}")
                report.add(f"  {'slack':>8}  {'group':<12} startpoint -> endpoint (partition pins)")
                for _, slack, group, start, end, pins in rows:
                    report.add(f"  {float(slack):8.3f}  {group:<12} {start} -> {end} ({pins})")
                if not rows:
                    report.verdict(False, f"no {check} path across a partition pin in {mode} {corner}")
                report.add()

    # Register clock arrivals
    domains = {}
    kinds = {}
    for corner in args.corners:
        func = sessions.get(("func", corner))
        if func is None:
            continue
        for pin, kind, clocks, *_ in func.get("SINK", []):
            domains.setdefault(pin, clocks)
            kinds.setdefault(pin, kind)

    def partition_of(pin):
        for block in args.blocks:
            if pin.startswith(block + "/"):
                return block
        return None if flat else args.level

    report.add("Clock tree, from the clock arrivals at the registers and the clock gates (ns). Skew is taken")
    report.add("over free and gated registers, on the early and the late arrivals apart, so that variation")
    report.add("between the two sides does not count. Insertion counts the gates' clock pins too.")
    report.add(f"{'mode':<6} {'corner':<6} {'domain':<10} {'region':<10} {'registers':>9} {'gated':>6} "
               f"{'gates':>5} {'skew':>7} {'insertion':>9} {'from pin':>9} {'pin':>7}")
    tree_results = []
    for (mode, corner), records in sessions.items():
        regions = defaultdict(list)
        unclocked = []
        for pin, kind, clocks, early, late, entry, entry_early, entry_late in records.get("SINK", []):
            kind = kinds.get(pin, kind)
            if kind not in TREE_SINKS:
                continue
            if clocks == "-" or domains.get(pin, "-") == "-":
                unclocked.append(pin)
                continue
            sample = (float(early), float(late), entry,
                      None if entry_late == "-" else float(entry_early),
                      None if entry_late == "-" else float(entry_late), kind)
            domain = domains[pin]
            partition = partition_of(pin)
            if partition is not None:
                regions[(domain, partition)].append(sample)
            if flat:
                regions[(domain, "block")].append(sample)
        if unclocked:
            tree_results.append((False, f"{mode} {corner}: {len(unclocked)} registers without a clock "
                                 f"in this mode or the functional one, such as {unclocked[0]}"))
        if not regions:
            tree_results.append((False, f"{mode} {corner}: no register clock arrivals"))
        for (domain, region), samples in sorted(regions.items()):
            registers = [s for s in samples if s[5] != "gate"]
            gated = sum(1 for s in samples if s[5] == "gated")
            gates = len(samples) - len(registers)
            if not registers:
                tree_results.append((False, f"{domain} {region} {mode} {corner}: clock gates without registers"))
                continue
            skew = max(spread([s[0] for s in registers]), spread([s[1] for s in registers]))
            insertion = max(s[1] for s in samples)
            if region == "block":
                limit_skew = args.skew_block
                from_pin, pin_arrival = None, None
                tree_results.append((skew <= limit_skew, f"skew {domain} across the block {mode} {corner}: "
                                     f"{skew:.3f} ns, limit {limit_skew}"))
                tree_results.append((insertion <= args.insertion_block,
                                     f"insertion {domain} from the block pin {mode} {corner}: {insertion:.3f} ns, "
                                     f"limit {args.insertion_block}"))
            else:
                limit_skew = args.skew_partition
                if any(s[4] is None for s in samples):
                    tree_results.append((False, f"{domain} {region} {mode} {corner}: a register's clock is not "
                                         f"traced to the partition's clock pin"))
                    continue
                from_pin = max(s[1] - s[4] for s in samples)
                pin_arrival = max(s[4] for s in samples)
                pins = sorted({s[2] for s in samples})
                tree_results.append((skew <= limit_skew, f"skew {domain} in {region} {mode} {corner}: "
                                     f"{skew:.3f} ns, limit {limit_skew}"))
                tree_results.append((from_pin <= args.insertion_partition,
                                     f"insertion {domain} in {region} from {' '.join(pins)} {mode} {corner}: "
                                     f"{from_pin:.3f} ns, limit {args.insertion_partition}"))
                if flat:
                    tree_results.append((pin_arrival <= args.insertion_to_partition,
                                         f"insertion {domain} to {' '.join(pins)} {mode} {corner}: "
                                         f"{pin_arrival:.3f} ns, limit {args.insertion_to_partition}"))
            report.add(f"{mode:<6} {corner:<6} {domain:<10} {region:<10} {len(registers):9d} {gated:6d} "
                       f"{gates:5d} {skew:7.3f} {insertion:9.3f} "
                       + (f"{from_pin:9.3f} {pin_arrival:7.3f}" if from_pin is not None else f"{'-':>9} {'-':>7}"))
    report.add()
    for passed, text in tree_results:
        report.verdict(passed, text)
    report.add()

    # Clock slew
    report.add("Clock slew by kind of tree pin (ns)")
    report.add(f"{'mode':<6} {'corner':<6} {'kind':<9} {'pins':>6} {'worst':>7} {'limit':>7} {'over':>5}")
    slew_results = []
    for (mode, corner), records in sessions.items():
        limits = {name: float(value) for name, value in records.get("SLEW_LIMIT", [])}
        if not limits:
            report.note(f"clock slew {mode} {corner}: the constraints set no transition limit on clock paths, "
                        f"so the clock slew is not checked")
            continue
        over = []
        unlimited = []
        by_kind = defaultdict(list)
        for name, clocks, slew, kind in records.get("SLEW", []):
            applying = [limits[clock] for clock in clocks.split(",") if clock in limits]
            if "design" in limits:
                applying.append(limits["design"])
            if not applying:
                unlimited.append(name)
                continue
            by_kind[kind].append((float(slew), min(applying)))
            if float(slew) > min(applying):
                over.append((float(slew) - min(applying), name, kind, float(slew), min(applying)))
        for kind, values in sorted(by_kind.items()):
            report.add(f"{mode:<6} {corner:<6} {kind:<9} {len(values):6d} {max(v[0] for v in values):7.3f} "
                       f"{min(v[1] for v in values):7.3f} {sum(1 for v in values if v[0] > v[1]):5d}")
        checked = sum(len(values) for values in by_kind.values())
        slew_results.append((checked > 0 and not over,
                             f"clock slew {mode} {corner}: {checked} tree pins against "
                             f"{', '.join(f'{k} {v}' for k, v in sorted(limits.items()))} ns, {len(over)} over",
                             [f"     {name} ({kind}) {slew:.3f} ns, limit {limit}"
                              for _, name, kind, slew, limit in sorted(over, reverse=True)[:20]]))
        if unlimited:
            report.note(f"clock slew {mode} {corner}: {len(unlimited)} tree pins on clocks without a limit, "
                        f"such as {unlimited[0]}")
    report.add()
    for passed, text, lines in slew_results:
        report.verdict(passed, text)
        for line in lines:
            report.add(line)
    report.add()

    # Worst paths by class
    paths = [f"Worst paths of {args.level}" + (f" with {' '.join(args.blocks)}" if flat else " alone"),
             "",
             "Worst slack of each class of check (ns); gating is the setup and hold of the clock gates' enables",
             f"{'mode':<6} {'corner':<6} " + " ".join(f"{name:>12}" for name in CLASSES.values())]
    for (mode, corner), records in sessions.items():
        worst_of = {name: min((float(row[2]) for row in records.get("WORST", []) if row[0] == name), default=None)
                    for name in CLASSES}
        paths.append(f"{mode:<6} {corner:<6} " + " ".join(
            f"{worst_of[name]:12.3f}" if worst_of[name] is not None else f"{'-':>12}" for name in CLASSES))
    paths.append("")
    for (mode, corner), records in sessions.items():
        gates = int(records["GATES"][0][0]) if "GATES" in records else None
        ends = {name: int(count) for name, count in records.get("CLASS", [])}
        report.verdict(gates is not None and bool(ends), f"path classes {mode} {corner}: "
                       + ", ".join(f"{CLASSES[name]} {ends.get(name, 0)}" for name in CLASSES)
                       + f" endpoints, {gates} clock gates")
        for name, title in CLASSES.items():
            rows = [row for row in records.get("WORST", []) if row[0] == name]
            if name in ("setup", "hold"):
                report.verdict(bool(rows), f"worst {title} paths {mode} {corner}: {len(rows)} listed")
            if name.startswith("gating") and gates:
                slack = min((float(row[2]) for row in rows), default=None)
                report.verdict(slack is not None and slack >= 0,
                               f"{title} at the clock gates {mode} {corner}: "
                               + (f"worst slack {slack:.3f} ns" if rows else f"none timed at {gates} gates"))
            if not rows:
                continue
            paths.append(f"Worst {title} paths, {mode} {corner}")
            paths.append(f"  {'':>2} {'slack':>8}  {'group':<12} {'launch':<10} {'capture':<10} {'cause':<26} "
                         f"startpoint -> endpoint")
            for _, rank, slack, group, launch, capture, cause, start, end in rows:
                paths.append(f"  {int(rank):2d} {float(slack):8.3f}  {group:<12} {launch:<10} {capture:<10} "
                             f"{cause:<26} {start} -> {end}")
            paths.append("")
        if gates == 0:
            report.note(f"gating {mode} {corner}: no clock gate in the layout")
    report.add()

    report.add(f"{args.level}: {'FAIL' if report.failures else 'PASS'}, {report.failures} failing items")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(report.lines) + "\n")
    args.paths.write_text("\n".join(paths) + "\n")
    print("\n".join(line for line in report.lines if line.startswith(("FAIL", "NOTE")) or
                    line.startswith(args.level + ":")))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
