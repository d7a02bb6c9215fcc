#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_gates.py : load rates and expected saving of the clock gates
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power import (CLOCK_TREE, GATE_CELL, PARTITION, PARTITION_COUNT, TOP, UNIT_NAMES, Liberty,
                   PowerError, analyse_level, break_even, fail, leaf_energy_fj, need,
                   read_netlist, rst_table, unit_label, unit_prefix, wrap)

# The block's target is this share of release 1.0's power in the same run
TARGET_SHARE = 0.75

MONITOR = "u_gate_monitor"


def read_rates(path):
    """Cycles, loads and clock rate of each gate from the monitor's lines."""
    gates = {}
    for number, line in enumerate(need(path).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, not 6")
        scope = fields[0].split(".")
        if len(scope) < 4 or scope[-1] != MONITOR:
            fail(f"{path}:{number}: '{fields[0]}' is no monitor inside a bench's design")
        try:
            cycles, loads, opens = (int(value) for value in fields[1:4])
            first, last = float(fields[4]), float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: a count or time is not a number")
        if cycles < 2 or loads > cycles or opens > cycles or last <= first:
            fail(f"{path}:{number}: {cycles} cycles and {loads} loads cannot be")
        gate = ".".join(scope[2:-1])
        if gate in gates:
            fail(f"{path}:{number}: gate {gate} reported twice")
        gates[gate] = {"cycles": cycles, "loads": loads, "opens": opens,
                       "per_ns": (cycles - 1) / (last - first), "span_ns": last}
    if not gates:
        fail(f"{path}: no gate")
    return gates


def banks(netlist, liberty):
    """Flops behind each gate cell, and every flop of the netlist."""
    instances, drivers, sinks = read_netlist(netlist, liberty)
    behind = {}
    flops = set()
    for name, (cell, pins) in instances.items():
        if cell in liberty.flops:
            flops.add(name)
        if cell != GATE_CELL:
            continue
        if "GCLK" not in pins:
            fail(f"{netlist}: gate {name} drives nothing")
        behind[name] = [sink for sink in sinks.get(pins["GCLK"], ())
                        if instances[sink][0] in liberty.flops
                        and instances[sink][1].get("CLK") == pins["GCLK"]]
    return behind, flops


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def level_banks(level, rates_path, netlist, liberty, gate, gate_leaf):
    rates = read_rates(rates_path)
    if level == TOP:
        rates = {name: value for name, value in rates.items() if not re.match(r"u_part\d\.", name)}
    behind, flops = banks(netlist, liberty)
    # A bank split into runs far apart has a copy of its gate at each further
    # run (name_runN), on the same enable, so the copies count with the bank
    cells = {}
    for name in behind:
        if name.endswith(".u_cell"):
            cells.setdefault(re.sub(r"_run\d+$", "", name[:-len(".u_cell")]), []).append(name)
    if sum(len(names) for names in cells.values()) != len(behind):
        fail(f"{netlist}: a gate cell stands outside the clock gate wrapper")
    unmeasured = sorted(set(cells) - set(rates))
    unknown = sorted(set(rates) - set(cells))
    if unmeasured:
        fail(f"{level}: gates of the netlist have no load rate ({len(unmeasured)}, such as {unmeasured[0]})")
    if unknown:
        fail(f"{level}: measured gates are not in the netlist ({len(unknown)}, such as {unknown[0]})")

    rows = []
    gated = set()
    for name in sorted(cells, key=natural):
        count = sum(len(behind[cell]) for cell in cells[name])
        if any(len(behind[cell]) == 0 for cell in cells[name]):
            fail(f"{netlist}: gate {name} drives no flop")
        for cell in cells[name]:
            gated.update(behind[cell])
        measured = rates[name]
        rate = measured["loads"] / measured["cycles"]
        rows.append({"gate": name, "unit": unit_prefix(name, level) or CLOCK_TREE, "flops": count,
                     "rate": rate, "per_ns": measured["per_ns"],
                     "saving_mw": gate["saving"](count, rate) * measured["per_ns"] * 1e-3,
                     "leaf_mw": gate_leaf["saving"](count, rate) * measured["per_ns"] * 1e-3,
                     "worth": count >= smallest_bank(gate, rate)})

    flops_by_unit = Counter(unit_prefix(name, level) or "(own registers)" for name in flops)
    return rows, flops_by_unit, len(flops), len(gated)


def smallest_bank(gate, rate):
    for count in range(1, 1025):
        if gate["saving"](count, rate) > 0:
            return count
    return 1025


def milliwatts(value):
    text = f"{value:.2f}"
    return "0.00" if text == "-0.00" else text


def pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def write_rst(args, levels, release_mw):
    lines = []
    add = lines.extend
    add([
        ".. " + "-" * 76,
        f".. {Path(args.output).name} : load rates and saving of the clock gates",
        ".. " + "-" * 76,
        "..",
        f".. Generated by doc/power_gates.py ({args.target} RUN={args.run}) from the",
        f".. workload runs in {args.rates_part} and {args.rates_top},",
        f".. the netlists {args.netlist_part} and {args.netlist_top}",
        f".. and the sign-off power runs in {args.signoff_part} and {args.signoff_top}.",
        ".. Do not edit.",
        "",
    ])
    title = "Rolleston-DLP Clock Gates"
    add(["=" * len(title), title, "=" * len(title), ""])
    add(wrap(
        "The load rate of a bank is the share of the clock edges of its gate at which the "
        "gate's enable is 1, counted over the whole workload run of the bench that the "
        "sign-off power run uses. The flops behind each gate are those whose clock pin its "
        "output drives in the synthesized netlist. The expected saving applies the energies "
        "of the gate break-even in Rolleston-DLP Power Figures to each bank at its own load rate and "
        "clock rate, and counts no change of the combinational logic or the clock tree. "
        f"Release 1.0's power and the leaf energies are those of run {args.run}."))
    add([""])

    totals = {}
    for level, (rows, flops_by_unit, flop_count, gated_count) in levels.items():
        heading = "Partition" if level == PARTITION else "Top"
        add([heading, "-" * len(heading), ""])
        add(wrap(f"The gates of the {'partition' if level == PARTITION else 'top'} are summed "
                 f"below by unit. The load rate is the mean over the unit's gated flops."))
        add([""])
        by_unit = defaultdict(list)
        for row in rows:
            by_unit[row["unit"]].append(row)
        order = [unit for unit in UNIT_NAMES[level] if unit in by_unit or flops_by_unit.get(unit)]
        order += sorted(unit for unit in set(by_unit) | set(flops_by_unit) if unit not in order)
        table = []
        for unit in order:
            banks_of_unit = by_unit.get(unit, [])
            gated = sum(row["flops"] for row in banks_of_unit)
            mean = sum(row["rate"] * row["flops"] for row in banks_of_unit) / gated if gated else 0
            table.append([unit_label(unit), f"{flops_by_unit.get(unit, 0):,}", f"{gated:,}",
                          str(len(banks_of_unit)), f"{100 * mean:.1f}" if gated else "-",
                          milliwatts(sum(row['saving_mw'] for row in banks_of_unit)),
                          milliwatts(sum(row['leaf_mw'] for row in banks_of_unit))])
        saving = sum(row["saving_mw"] for row in rows)
        saving_leaf = sum(row["leaf_mw"] for row in rows)
        gated_flops = sum(row["flops"] for row in rows)
        mean = sum(row["rate"] * row["flops"] for row in rows) / max(gated_flops, 1)
        table.append(["Total", f"{flop_count:,}", f"{gated_flops:,}", str(len(rows)),
                      f"{100 * mean:.1f}", f"{saving:.2f}", f"{saving_leaf:.2f}"])
        add(rst_table(["Unit", "Flops", "Gated flops", "Gates", "Load rate %", "Saving, pins mW",
                       "Saving, leaves mW"], table, (1, 2, 3, 4, 5, 6)))
        add([""])
        if rows:
            add(wrap("The banks are listed below, those of a generate loop together with the "
                     "range of their load rates."))
            add([""])
            groups = defaultdict(list)
            for row in rows:
                groups[pattern(row["gate"])].append(row)
            group_rows = []
            for name in sorted(groups, key=natural):
                members = groups[name]
                low = min(row["rate"] for row in members)
                high = max(row["rate"] for row in members)
                rates = f"{100 * low:.1f}" if high - low < 0.0005 else f"{100 * low:.1f} to {100 * high:.1f}"
                group_rows.append([name, str(len(members)), f"{sum(row['flops'] for row in members):,}",
                                   rates, milliwatts(sum(row['saving_mw'] for row in members)),
                                   milliwatts(sum(row['leaf_mw'] for row in members)),
                                   "yes" if all(row["worth"] for row in members) else "no"])
            add(rst_table(["Bank", "Gates", "Flops", "Load rate %", "Saving, pins mW",
                           "Saving, leaves mW", "Worth a gate"], group_rows, (1, 2, 3, 4, 5)))
            add([""])
        short = [row for row in rows if not row["worth"]]
        if not rows:
            add(wrap("This level's netlist holds no clock gate."))
        elif short:
            add(wrap(f"The banks below are smaller than the smallest bank worth a gate at their "
                     f"load rate ({len(short)} gate{'s' if len(short) > 1 else ''}): "
                     f"{', '.join(sorted({pattern(row['gate']) for row in short}, key=natural))}."))
        else:
            add(wrap("Every bank of this level is at least as large as the smallest bank worth a "
                     "gate at its load rate."))
        add([""])
        totals[level] = (saving, saving_leaf)

    target_mw = TARGET_SHARE * release_mw

    def block(index):
        return release_mw - totals[TOP][index] - PARTITION_COUNT * totals[PARTITION][index]

    add(["Block", "-----", ""])
    add(wrap("The expected block power is release 1.0's figure less the saving of the top and of "
             "each partition. It is listed below with the flop's clock net counted as its pin "
             "alone and as its share of the tree's leaf level."))
    add([""])
    add(rst_table(["Item", "Pins mW", "Leaves mW"], [
        ["Release 1.0, sign-off workload run", f"{release_mw:.2f}", f"{release_mw:.2f}"],
        ["Saving of the top's own gates", f"{totals[TOP][0]:.2f}", f"{totals[TOP][1]:.2f}"],
        [f"Saving of the {PARTITION_COUNT} partitions' gates",
         f"{PARTITION_COUNT * totals[PARTITION][0]:.2f}", f"{PARTITION_COUNT * totals[PARTITION][1]:.2f}"],
        ["Expected block power", f"{block(0):.2f}", f"{block(1):.2f}"],
        [f"Target, {100 * (1 - TARGET_SHARE):.0f}% below release 1.0", f"{target_mw:.2f}",
         f"{target_mw:.2f}"],
    ], (1, 2)))
    add([""])
    expected = (block(0), block(1))

    for level, (rows, *_rest) in levels.items():
        heading = f"Banks of the {'Partition' if level == PARTITION else 'Top'}"
        add([heading, "-" * len(heading), ""])
        add(wrap(f"Every gate of the {'partition' if level == PARTITION else 'top'} is listed "
                 f"below with its bank."))
        add([""])
        add(rst_table(["Gate", "Flops", "Clock MHz", "Load rate %", "Saving, pins uW",
                       "Saving, leaves uW", "Worth a gate"],
                      [[row["gate"], str(row["flops"]), f"{1e3 * row['per_ns']:.1f}",
                        f"{100 * row['rate']:.2f}", f"{1e3 * row['saving_mw']:.1f}",
                        f"{1e3 * row['leaf_mw']:.1f}", "yes" if row["worth"] else "no"]
                       for row in rows], (1, 2, 3, 4, 5)))
        add([""])

    Path(args.output).write_text("\n".join(lines))
    return totals, expected


def main():
    parser = argparse.ArgumentParser(description="Load rates and saving of the clock gates.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", default="make power-gates")
    parser.add_argument("--rates-part", required=True)
    parser.add_argument("--rates-top", required=True)
    parser.add_argument("--netlist-part", required=True)
    parser.add_argument("--netlist-top", required=True)
    parser.add_argument("--signoff-part", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        liberty = Liberty(args.liberty)
        gate = break_even(liberty)
        release = {PARTITION: analyse_level(PARTITION, args.signoff_part, liberty),
                   TOP: analyse_level(TOP, args.signoff_top, liberty)}
        leaf = {level: leaf_energy_fj(result) for level, result in release.items()}
        levels = {
            PARTITION: level_banks(PARTITION, args.rates_part, args.netlist_part, liberty, gate,
                                   break_even(liberty, leaf[PARTITION])),
            TOP: level_banks(TOP, args.rates_top, args.netlist_top, liberty, gate,
                             break_even(liberty, leaf[TOP])),
        }
        totals, expected = write_rst(args, levels, release[TOP]["figures"]["power_mw"])
    except PowerError as error:
        print(f"power_gates: {error}", file=sys.stderr)
        return 1
    print(f"power_gates: saving {totals[PARTITION][0]:.2f} to {totals[PARTITION][1]:.2f} mW a "
          f"partition, {totals[TOP][0]:.2f} to {totals[TOP][1]:.2f} mW in the top, block "
          f"{expected[0]:.2f} to {expected[1]:.2f} mW expected, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
