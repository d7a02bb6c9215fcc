#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power.py : power by unit and kind from sign-off
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque
from pathlib import Path

PARTITION = "dlp_part"
TOP = "dlp_top"
PARTITION_COUNT = 4
KINDS = ("sequential", "clock", "combinational", "macro")

# Register and gate cells of the kit used for the break-even
FLOP_CELL = "sg13g2_sdfrbpq_1"
GATE_CELL = "sg13g2_slgcp_1"

# The clock tree is built to 0.20 ns at the slow corner, and the energies
# below change by under 3% between 0.1 ns and 0.25 ns
CLOCK_SLEW_NS = 0.20

# Flop clock pins in the hold state (D equal to Q) in functional mode
FLOP_HOLD_STATES = ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)")

LOAD_RATES = (0.0, 0.05, 0.10, 0.25, 0.50, 0.75, 0.90)
PLANNED_MINIMUM_BANK = 4

# Units by hierarchy prefix, with generate indices removed
UNIT_NAMES = {
    PARTITION: {
        "u_front": "Capture and masking registers",
        "u_finder": "Cluster finder",
        "u_store": "Cluster store and count table",
        "u_config": "Mask and configuration registers",
        "u_crc": "CRC contribution",
        "u_fe_clk_buf": "clk_fe forwarding buffer",
    },
    TOP: {
        "g_lane.u_writer": "Lane writers (8)",
        "g_lane.u_fifo": "Lane FIFOs (8)",
        "g_lane.u_link": "Link sides (8)",
        "g_transport.u_transport": "Crossbar transport (4)",
        "g_arbiter.u_arbiter": "Read arbiters (4)",
        "u_alloc": "Lane allocator",
        "u_crc_combine": "CRC combine",
        "u_lane_order": "Lane order",
        "u_apb": "APB registers",
        "u_crg": "Clock and reset unit",
        "u_part": "Partitions (4)",
    },
}
OWN_REGISTERS = "(own registers)"
CLOCK_TREE = "(clock tree)"
PORTS = "(ports and ties)"
EXTRA_NAMES = {
    OWN_REGISTERS: "Registers of the level's own module",
    CLOCK_TREE: "Clock trunk, tree and delay cells",
    PORTS: "Port buffers and tie cells",
}


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    """Nested groups of a Liberty file, each as (type, args, attributes, groups)."""
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[name] = value
                continue
            if tokens[position] != "(":
                fail(f"{path}: unexpected '{tokens[position]}' after {name}")
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, args, inner_attributes, inner_groups))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes[name] = args
        return attributes, groups

    try:
        attributes, groups = group_body()
    except IndexError:
        fail(f"{path}: Liberty ends inside a group")
    if len(groups) != 1 or groups[0][0] != "library":
        fail(f"{path}: no library group")
    return groups[0]


def subgroups(group, kind, name=None):
    return [item for item in group[3] if item[0] == kind and (name is None or item[1][:1] == [name])]


def table_values(group):
    values = group[2].get("values")
    if values is None:
        fail(f"table {group[1]} holds no values")
    rows = [[float(value) for value in row.replace(",", " ").split()] for row in values]
    index = [float(value) for value in group[2]["index_1"][0].replace(",", " ").split()] \
        if "index_1" in group[2] else [0.0]
    index_2 = [float(value) for value in group[2]["index_2"][0].replace(",", " ").split()] \
        if "index_2" in group[2] else None
    return index, index_2, rows


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])


def table_energy(group, slew, load=None):
    """Energy in pJ of one transition from a one- or two-axis power table."""
    index, index_2, rows = table_values(group)
    if index_2 is None:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(index, flat, slew)
    columns = [interpolate(index_2, row, load) for row in rows]
    return interpolate(index, columns, slew)


class Liberty:
    def __init__(self, path):
        library = read_liberty(path)
        self.path = path
        self.voltage = float(library[2].get("nom_voltage", "0"))
        if library[2].get("capacitive_load_unit") != ["1", "pf"]:
            fail(f"{path}: capacitance unit is not 1 pF")
        if self.voltage <= 0:
            fail(f"{path}: no nominal voltage")
        self.cells = {}
        for cell in subgroups(library, "cell"):
            self.cells[cell[1][0]] = cell
        self.outputs = {name: {pin[1][0] for pin in subgroups(cell, "pin")
                               if pin[2].get("direction") == "output"}
                        for name, cell in self.cells.items()}
        self.registers = {name for name, cell in self.cells.items()
                          if subgroups(cell, "ff") or subgroups(cell, "latch")}
        self.flops = {name for name, cell in self.cells.items() if subgroups(cell, "ff")}

    def cell(self, name):
        if name not in self.cells:
            fail(f"{self.path}: no cell {name}")
        return self.cells[name]

    def pin(self, cell, name):
        pins = subgroups(self.cell(cell), "pin", name)
        if not pins:
            fail(f"{self.path}: cell {cell} has no pin {name}")
        return pins[0]

    def capacitance(self, cell, pin):
        return float(self.pin(cell, pin)[2]["capacitance"])

    def pin_energy(self, cell, pin, when=None, related=None, load=None):
        """Rise plus fall internal energy in pJ, averaged over the given states."""
        groups = subgroups(self.pin(cell, pin), "internal_power")
        if related is not None:
            groups = [group for group in groups if group[2].get("related_pin") == related]
        if when is not None:
            groups = [group for group in groups if group[2].get("when") in when]
            if len(groups) != len(when):
                fail(f"{self.path}: {cell}/{pin} lacks a state of {when}")
        else:
            groups = [group for group in groups if "when" not in group[2]] or groups
        if not groups:
            fail(f"{self.path}: {cell}/{pin} has no internal power")
        total = 0.0
        for group in groups:
            for edge in ("rise_power", "fall_power"):
                for table in subgroups(group, edge):
                    total += table_energy(table, CLOCK_SLEW_NS, load)
        return total / len(groups)


# =============================================================================
# Netlist
# =============================================================================

def clean_net(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, liberty):
    """Instances, net drivers and net sinks of a flat Verilog netlist."""
    text = need(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if "module" not in text or "endmodule" not in text:
        fail(f"{path}: no module")
    body = text[text.index("module"):text.rindex("endmodule")]
    instances = {}
    ports = set()
    for statement in re.split(r";\s*", body)[1:]:
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if bus:
                high, low, name = int(bus.group(2)), int(bus.group(3)), clean_net(bus.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add((words[0], f"{name}[{bit}]"))
            else:
                ports.add((words[0], clean_net(words[1])))
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read ({statement[:60]})")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            fail(f"{path}: cannot read statement '{statement[:60]}'")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = clean_net(net)
        instances[clean_net(name)] = (cell, pins)
    if not instances:
        fail(f"{path}: no instances")

    drivers = {}
    sinks = defaultdict(list)
    for direction, net in ports:
        if direction == "input":
            drivers[net] = None
    for name, (cell, pins) in instances.items():
        outputs = liberty.outputs.get(cell)
        for pin, net in pins.items():
            if outputs is not None and pin in outputs:
                drivers[net] = name
            else:
                sinks[net].append(name)
    return instances, drivers, sinks


# =============================================================================
# Kinds
# =============================================================================

def clock_roots(sdc_path):
    """Nets at which the power run's mode defines a clock."""
    roots = set()
    for line in need(sdc_path).read_text().splitlines():
        if not line.startswith(("create_clock", "create_generated_clock")):
            continue
        target = re.search(r"\[get_(ports|pins) \{([^}]*)\}\]\s*$", line)
        if not target:
            fail(f"{sdc_path}: cannot read the clock target of '{line[:60]}'")
        roots.add((target.group(1), target.group(2)))
    if not roots:
        fail(f"{sdc_path}: no clock")
    return roots


def clock_network(instances, sinks, liberty, roots):
    """Cells with a clock on an output, traced from the clock roots through every
    cell that is neither a register nor a macro."""
    members = set()
    queue = deque()
    for kind, target in roots:
        if kind == "ports":
            queue.append(target)
            continue
        instance, _, pin = target.rpartition("/")
        if instance not in instances or pin not in instances[instance][1]:
            fail(f"clock pin {target} is not in the netlist")
        members.add(instance)
        queue.append(instances[instance][1][pin])
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for name in sinks.get(net, ()):
            cell, pins = instances[name]
            if cell in liberty.registers or cell not in liberty.cells:
                continue
            members.add(name)
            for pin, out in pins.items():
                if pin in liberty.outputs[cell] and out not in seen:
                    seen.add(out)
                    queue.append(out)
    return members


def kind_of(name, cell, liberty, clock_cells):
    if cell not in liberty.cells:
        return "macro"
    if name in clock_cells:
        return "clock"
    if cell in liberty.registers:
        return "sequential"
    return "combinational"


# =============================================================================
# Units
# =============================================================================

def unit_prefix(name, level):
    """Unit of a hierarchical instance name, or None for a flat name."""
    if "." not in name:
        return None
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")]
    for depth in range(len(parts), 0, -1):
        key = ".".join(parts[:depth])
        if key in UNIT_NAMES[level]:
            return key
    return parts[0]


def assign_units(level, rows, instances, drivers, sinks, kinds, liberty):
    """Unit of each instance: its hierarchy prefix, else that of the nearest
    named cell that it feeds, else that of the nearest named cell feeding it."""
    units = {}
    for name in rows:
        cell = rows[name][0]
        if kinds[name] == "clock" and not name.endswith(".u_cell"):
            units[name] = CLOCK_TREE
        elif re.fullmatch(r"u_part\d", name):
            units[name] = "u_part"
        elif unit_prefix(name, level):
            units[name] = unit_prefix(name, level)
        elif kinds[name] == "sequential":
            units[name] = OWN_REGISTERS

    sources = [name for name in sorted(units)
               if units[name] not in (CLOCK_TREE, "u_part") and name in instances]
    queue = deque(sources)
    while queue:
        name = queue.popleft()
        for net in instances[name][1].values():
            driver = drivers.get(net)
            if driver and driver != name and driver not in units and driver in rows:
                units[driver] = units[name]
                queue.append(driver)

    queue = deque(sources)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        outputs = liberty.outputs.get(cell)
        for pin, net in pins.items():
            if outputs is not None and pin not in outputs:
                continue
            if outputs is None and net in drivers:
                continue
            for sink in sinks.get(net, ()):
                if sink not in units and sink in rows:
                    units[sink] = units[name]
                    queue.append(sink)

    for name in rows:
        units.setdefault(name, PORTS)
    return units


# =============================================================================
# Levels
# =============================================================================

def read_power_table(path):
    rows = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, not {expected}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} columns, not 6")
            try:
                total = float(fields[5])
                parts = [float(value) for value in fields[2:5]]
            except ValueError:
                fail(f"{path}:{number}: a power column is not a number")
            if not all(math.isfinite(value) for value in parts + [total]):
                fail(f"{path}:{number}: a power that is not finite")
            if abs(sum(parts) - total) > 1e-9 + 1e-6 * total:
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], total * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
        power = report["checks"]["power"]
        figures = {name: figure["value"] for name, figure in power["figures"].items()}
        run = next(item["text"] for item in power["items"] if item["name"] == "total")
    except (KeyError, StopIteration, json.JSONDecodeError, TypeError) as error:
        fail(f"{path}: no power figures ({error})")
    if power["status"] != "pass":
        fail(f"{path}: the power check did not pass")
    return figures, run


def analyse_level(level, folder, liberty):
    folder = Path(folder)
    rows = read_power_table(folder / "power" / "instances.tsv")
    figures, run = read_report(folder / "report.json")
    instances, drivers, sinks = read_netlist(folder / "layout" / "final.v", liberty)
    missing = [name for name, (cell, power) in rows.items() if power > 0 and name not in instances]
    if missing:
        fail(f"{folder}: {len(missing)} instances with power are not in the netlist, "
             f"such as {missing[0]}")
    clock_cells = clock_network(instances, sinks, liberty, clock_roots(folder / "power" / "mode.sdc"))
    kinds = {name: kind_of(name, cell, liberty, clock_cells) for name, (cell, _) in rows.items()}
    units = assign_units(level, rows, instances, drivers, sinks, kinds, liberty)

    # Leaf level of the tree: clock cells that drive flop clock pins directly
    leaf_mw = 0.0
    leaf_flops = 0
    for name in clock_cells:
        cell, pins = instances[name]
        if cell not in liberty.cells:
            continue
        driven = [sink for pin, net in pins.items() if pin in liberty.outputs[cell]
                  for sink in sinks.get(net, ()) if instances[sink][0] in liberty.flops
                  and instances[sink][1].get("CLK") == net]
        if driven:
            leaf_mw += rows[name][1] if name in rows else 0.0
            leaf_flops += len(driven)
    if leaf_flops == 0:
        fail(f"{folder}: no clock cell drives a flop")

    power = defaultdict(Counter)
    flops = Counter()
    for name, (cell, milliwatts) in rows.items():
        power[units[name]][kinds[name]] += milliwatts
        if cell in liberty.flops and kinds[name] == "sequential":
            flops[units[name]] += 1
    return {"level": level, "folder": folder, "power": power, "flops": flops,
            "figures": figures, "run": run, "leaf_mw": leaf_mw, "leaf_flops": leaf_flops,
            "core_period_ns": core_period(folder / "power" / "mode.sdc")}


def core_period(sdc_path):
    for line in need(sdc_path).read_text().splitlines():
        match = re.match(r"create_clock -name clk_core -period (\S+)", line)
        if match:
            return float(match.group(1))
    fail(f"{sdc_path}: no clk_core")


def leaf_energy_fj(result):
    """Energy per cycle of the leaf buffers and nets for each flop they clock."""
    return result["leaf_mw"] / result["leaf_flops"] * result["core_period_ns"] * 1e3


def check_against_report(level, kind_totals, figures):
    """The split must give the report's figures, or the kinds are defined otherwise."""
    keys = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
            "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    for kind, key in keys.items():
        if key not in figures:
            fail(f"{level}: the report has no {key}")
        reported = figures[key]
        if abs(kind_totals[kind] - reported) > 0.01 * max(reported, 0.01):
            fail(f"{level}: {kind} power {kind_totals[kind]:.3f} mW against the report's "
                 f"{reported:.3f} mW")
    total = sum(kind_totals.values())
    if abs(total - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"{level}: the table sums to {total:.3f} mW, the report gives "
             f"{figures['power_mw']:.3f} mW")


# =============================================================================
# Gate break-even
# =============================================================================

def break_even(liberty, leaf_fj=None):
    """Gate saving per cycle, with the flop's clock net taken as its pin alone or,
    given leaf_fj, as its share of the tree's leaf level."""
    volts_squared = liberty.voltage ** 2
    flop_pin = liberty.capacitance(FLOP_CELL, "CLK")
    flop_energy = liberty.pin_energy(FLOP_CELL, "CLK", when=FLOP_HOLD_STATES)
    gate_pin = liberty.capacitance(GATE_CELL, "CLK")
    gate_energy = liberty.pin_energy(GATE_CELL, "CLK")

    # Energies in fJ per clock cycle
    per_flop = (flop_energy + flop_pin * volts_squared) * 1e3
    if leaf_fj is not None:
        per_flop = flop_energy * 1e3 + leaf_fj
    gate_fixed = (gate_energy + gate_pin * volts_squared) * 1e3

    def gate_output(flops):
        return liberty.pin_energy(GATE_CELL, "GCLK", related="CLK", load=flops * flop_pin) * 1e3

    def saving(flops, rate):
        return (1 - rate) * flops * per_flop - gate_fixed - rate * gate_output(flops)

    def smallest(rate):
        for flops in range(1, 1025):
            if saving(flops, rate) > 0:
                return flops
        return None

    # Highest load rate at which the planned smallest bank still saves
    low, high = 0.0, 1.0
    for _ in range(40):
        middle = (low + high) / 2
        low, high = (middle, high) if saving(PLANNED_MINIMUM_BANK, middle) > 0 else (low, middle)

    return {
        "flop_pin_ff": flop_pin * 1e3, "flop_energy_fj": flop_energy * 1e3, "per_flop_fj": per_flop,
        "gate_pin_ff": gate_pin * 1e3, "gate_energy_fj": gate_energy * 1e3, "gate_fixed_fj": gate_fixed,
        "gate_output_fj": {flops: gate_output(flops) for flops in (1, 4, 16, 64)},
        "smallest": [(rate, smallest(rate)) for rate in LOAD_RATES],
        "planned_rate_limit": low, "saving": saving, "volts": liberty.voltage,
    }


# =============================================================================
# Tables
# =============================================================================

def rst_table(header, rows, right=()):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(items):
        cells = []
        for index, (item, width) in enumerate(zip(items, widths)):
            cells.append(str(item).rjust(width) if index in right else str(item).ljust(width))
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def wrap(text):
    return textwrap.wrap(text, width=96)


def unit_label(unit):
    if unit == "u_part":
        return "u_part[0-3]"
    return re.sub(r"^(g_\w+)\.", r"\1[*].", unit)


def milliwatts(value):
    return f"{value:.2f}" if value else "-"


def unit_rows(result, extra_total=None):
    level = result["level"]
    order = list(UNIT_NAMES[level]) + [OWN_REGISTERS, CLOCK_TREE, PORTS]
    rows = []
    totals = Counter()
    for unit in order:
        kinds = result["power"].get(unit)
        if not kinds:
            continue
        if unit == "u_part" and extra_total is not None:
            kinds = Counter({"macro": extra_total})
        total = sum(kinds.values())
        if total < 0.005 and not result["flops"][unit]:
            continue
        totals.update(kinds)
        name = UNIT_NAMES[level].get(unit) or EXTRA_NAMES[unit]
        rows.append([unit_label(unit), name, f"{result['flops'][unit]:,}" if result["flops"][unit] else "-",
                     *[milliwatts(kinds[kind]) for kind in KINDS], f"{total:.2f}"])
    rows.append(["Total", "", f"{sum(result['flops'].values()):,}",
                 *[milliwatts(totals[kind]) for kind in KINDS], f"{sum(totals.values()):.2f}"])
    leftover = set(result["power"]) - set(order)
    if leftover:
        fail(f"{level}: units without a name: {', '.join(sorted(leftover))}")
    return rows, totals


def write_rst(args, part, top, gate):
    lines = []
    add = lines.extend
    add([
        ".. " + "-" * 76,
        f".. {Path(args.output).name} : power by unit and kind of one run",
        ".. " + "-" * 76,
        "..",
        f".. Generated by doc/power.py ({args.target} RUN={args.run}) from the sign-off",
        f".. power runs in {part['folder']} and {top['folder']}.",
        ".. Do not edit.",
        "",
    ])
    title = f"Rolleston-DLP Power Figures, Run {args.run}"
    add(["=" * len(title), title, "=" * len(title), ""])

    add(wrap(
        f"Every figure comes from the sign-off power run of each level on its routed layout, "
        f"with the activity of the workload test and the typical corner. A cell is counted in a "
        f"unit by its instance name. Registers, macros and the RTL's clock cells keep the "
        f"hierarchy of the RTL in their names (g_lane[3].u_writer.crc_addr[0]), so the prefix "
        f"up to the unit gives the unit, with generate indices removed. Synthesis and the "
        f"layout flow give flat names to the cells that they create (_09382_, rebuffer12). "
        f"Such a cell is counted with the unit of the nearest named cell that it feeds, or "
        f"else of the nearest named cell that feeds it, and with the ports when it reaches "
        f"neither. Registers of a level's own module have flat names and form their own row."))
    add([""])
    add(wrap(
        f"A cell is in the clock network when a clock reaches one of its outputs, traced from "
        f"the clocks of the power run's mode through every cell that is neither a register nor "
        f"a macro. Clock gates, the root multiplexers and the clock tree therefore count as "
        f"clock network, and the tree's cells outside the RTL's clock wrappers form the clock "
        f"tree row. Sequential cells are the other flops and latches (the scan lockup latches "
        f"included), macros are the SRAMs and, at the top, the partitions, and the rest is "
        f"combinational. The power analysis counts a flop's clock pin energy as sequential, "
        f"and the charge of a clock net with the cell that drives it. Flop counts hold the "
        f"{FLOP_CELL} cells of each unit."))
    add([""])

    header = ["Unit", "Description", "Flops", "Seq. mW", "Clock mW", "Comb. mW", "Macro mW", "Total mW"]
    right = (2, 3, 4, 5, 6, 7)

    part_rows, part_totals = unit_rows(part)
    check_against_report(PARTITION, part_totals, part["figures"])
    part_total = sum(part_totals.values())
    add(["Partition", "---------", ""])
    add(wrap(f"The power of one partition in run {args.run} is listed below by unit and kind "
             f"({part['run']})."))
    add([""])
    add(rst_table(header, part_rows, right))
    add([""])

    top_rows, top_totals = unit_rows(top, extra_total=PARTITION_COUNT * part_total)
    check_against_report(TOP, top_totals, top["figures"])
    own = sum(top_totals.values()) - PARTITION_COUNT * part_total
    add(["Top", "---", ""])
    add(wrap(f"The power of the top in run {args.run} is listed below by unit and kind "
             f"({top['run']}). Each partition counts with its own {part_total:.2f} mW under "
             f"Macro, so the top's own cells take {own:.2f} mW."))
    add([""])
    add(rst_table(header, top_rows, right))
    add([""])

    add(["Kinds", "-----", "",
         "Each level's totals by kind are compared below with the figures of its sign-off "
         "report.", ""])
    kind_rows = []
    keys = {"sequential": "sequential_power_mw", "clock": "clock_power_mw",
            "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    for level, totals, figures in ((PARTITION, part_totals, part["figures"]),
                                   (TOP, top_totals, top["figures"])):
        for kind in KINDS:
            reported = figures[keys[kind]]
            kind_rows.append([level, kind, f"{totals[kind]:.2f}", f"{reported:.2f}",
                              f"{100 * (totals[kind] - reported) / reported:+.2f}"])
        kind_rows.append([level, "total", f"{sum(totals.values()):.2f}",
                          f"{figures['power_mw']:.2f}",
                          f"{100 * (sum(totals.values()) - figures['power_mw']) / figures['power_mw']:+.2f}"])
    add(rst_table(["Level", "Kind", "Table mW", "Report mW", "Difference %"], kind_rows, (2, 3, 4)))
    add([""])

    add(["Gate Break-Even", "---------------", ""])
    add(wrap(f"The clock energies per cycle of a flop and of the clock gate are listed below from "
             f"the typical Liberty at {gate['volts']:.2f} V and a clock slew of {CLOCK_SLEW_NS:.2f} ns. "
             f"The per-cycle figure adds the charge of the pin's capacitance to the internal energy "
             f"of both edges. The gate output's energy is taken at the load of the flops' clock pins."))
    add([""])
    add(wrap(f"A gated bank of n flops with load rate r saves (1 - r) n E_flop - E_gate - r E_gclk "
             f"per cycle, with E_flop and E_gate the per-cycle figures of the flop's and the gate's "
             f"clock pins and E_gclk that of the gate output. The enable is the bank's existing load "
             f"enable, so its net adds no energy."))
    add([""])
    energy_rows = [
        [f"{FLOP_CELL} CLK, D equal to Q", f"{gate['flop_pin_ff']:.2f}", f"{gate['flop_energy_fj']:.2f}",
         f"{gate['per_flop_fj']:.2f}"],
        [f"{GATE_CELL} CLK", f"{gate['gate_pin_ff']:.2f}", f"{gate['gate_energy_fj']:.2f}",
         f"{gate['gate_fixed_fj']:.2f}"],
    ]
    for flops, energy in gate["gate_output_fj"].items():
        energy_rows.append([f"{GATE_CELL} GCLK, {flops} flops", "-", f"{energy:.2f}", f"{energy:.2f}"])
    add(rst_table(["Pin", "Cap. fF", "Internal fJ", "Per cycle fJ"], energy_rows, (1, 2, 3)))
    add([""])
    add(["The smallest bank whose gate saves energy is listed below by load rate.", ""])
    smallest_rows = [[f"{100 * rate:.0f}", str(flops) if flops else "none",
                      f"{gate['saving'](PLANNED_MINIMUM_BANK, rate):+.1f}"]
                     for rate, flops in gate["smallest"]]
    add(rst_table(["Load rate %", "Smallest bank", f"Saving of {PLANNED_MINIMUM_BANK} flops fJ"],
                  smallest_rows, (0, 1, 2)))
    add([""])
    add(wrap(f"A bank of {PLANNED_MINIMUM_BANK} flops saves energy up to a load rate of "
             f"{100 * gate['planned_rate_limit']:.0f}%."))
    add([""])
    add(wrap(f"The leaf level of the clock tree, its last buffers with their nets, takes "
             f"{leaf_energy_fj(part):.2f} fJ per clocked flop and cycle in the partition and "
             f"{leaf_energy_fj(top):.2f} fJ in the top, against the "
             f"{gate['per_flop_fj'] - gate['flop_energy_fj']:.2f} fJ of the flop's pin alone. "
             f"A gate placed by its bank takes that level behind it, so the saving counted with "
             f"the pin alone is the lower figure."))
    add([""])

    Path(args.output).write_text("\n".join(lines))
    return part_total, sum(top_totals.values())


def main():
    parser = argparse.ArgumentParser(description="Power by unit and kind from sign-off.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--target", default="make power-figures")
    parser.add_argument("--signoff-part", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        liberty = Liberty(args.liberty)
        gate = break_even(liberty)
        part = analyse_level(PARTITION, args.signoff_part, liberty)
        top = analyse_level(TOP, args.signoff_top, liberty)
        part_total, top_total = write_rst(args, part, top, gate)
    except PowerError as error:
        print(f"power: {error}", file=sys.stderr)
        return 1
    print(f"power: {PARTITION} {part_total:.2f} mW, {TOP} {top_total:.2f} mW, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
