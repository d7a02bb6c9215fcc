#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datasheet.py : integration figures from the routed levels
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

# GDS layers of the kit, drawing purpose
TOP_METAL1_GDS = (126, 0)
TOP_METAL2_GDS = (134, 0)

# The kit's TopMetal2 spacing rules (TM2.b, TM2.bR)
TM2_SPACE_UM = 2.0
TM2_WIDE_UM = 5.0
TM2_WIDE_SPACE_UM = 5.0
TM2_RUN_UM = 50.0

NOMINAL_SUPPLY_V = 1.2

# Plain Tcl in the constraints, which sets no constraint itself
TCL_COMMANDS = {"set", "for", "foreach", "lappend", "if", "source", "incr"}

PARTITION = "dlp_part"
TOP = "dlp_top"

# Cells that pass a scan signal straight through
PASS_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q"}


class DatasheetError(Exception):
    pass


def fail(message):
    raise DatasheetError(message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# =============================================================================
# DEF
# =============================================================================

def def_statements(lines):
    """Statements of a DEF section, each joined up to its semicolon."""
    parts = []
    for line in lines:
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, with_nets=False):
    layout = {"components": {}, "pins": {}, "blockages": [], "special": defaultdict(list),
              "nets": {}}
    section = None
    body = []
    with open(need(path)) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = numbers
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    if words[0] == "NETS" and not with_nets:
                        section = "SKIP"
                    else:
                        section = words[0]
                    body = []
                continue
            if line.startswith("END "):
                if section != "SKIP":
                    parse_section(layout, section, body)
                section = None
                continue
            if section != "SKIP":
                body.append(line)
    for key in ("design", "dbu", "die"):
        if key not in layout:
            fail(f"{path}: no {key} statement")
    scale = 1.0 / layout["dbu"]
    layout["die"] = [value * scale for value in layout["die"]]
    return layout


def parse_section(layout, section, body):
    scale = 1.0 / layout["dbu"]
    if section == "COMPONENTS":
        for text in def_statements(body):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                layout["components"][name] = (master, float(x) * scale, float(y) * scale, orient)
    elif section == "PINS":
        for text in def_statements(body):
            name = text.split()[1]
            shapes = [(layer, [float(value) * scale for value in box])
                      for layer, *box in re.findall(
                          r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            direction = re.search(r"DIRECTION (\S+)", text)
            use = re.search(r"USE (\S+)", text)
            if not shapes or place is None:
                fail(f"pin {name}: no shape or location in the DEF")
            layout["pins"][name] = {
                "x": float(place.group(1)) * scale, "y": float(place.group(2)) * scale,
                "shapes": shapes,
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
            }
    elif section == "BLOCKAGES":
        for text in def_statements(body):
            numbers = [float(value) * scale for value in re.findall(r"-?\d+", text)]
            kind = "placement" if "PLACEMENT" in text else "routing"
            layout["blockages"].append((kind, numbers[:4]))
    elif section == "SPECIALNETS":
        for text in def_statements(body):
            net = text.split()[1]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                    text):
                if int(width) == 0:
                    continue
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                layout["special"][net].append(
                    (layer, float(width) * scale,
                     float(x1) * scale, float(y1) * scale, float(x2) * scale, float(y2) * scale))
    elif section == "NETS":
        for text in def_statements(body):
            head = text.split("+", 1)[0]
            name = head.split()[1]
            layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)


def edge_of(pin, die):
    lx, ly, ux, uy = die
    distances = {
        "west": abs(pin["x"] - lx), "east": abs(ux - pin["x"]),
        "south": abs(pin["y"] - ly), "north": abs(uy - pin["y"]),
    }
    return min(distances, key=distances.get)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# =============================================================================
# LEF, GDS and flow settings
# =============================================================================

def read_lef_macro(path, name):
    text = need(path).read_text()
    match = re.search(rf"^MACRO {name}\n(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        fail(f"{path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if size is None or obstruction is None:
        fail(f"{path}: macro {name} has no size or obstructions")
    supply, outputs = {}, set()
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            supply[pin] = sorted(set(re.findall(r"LAYER (\S+) ;", pin_body)))
        if re.search(r"DIRECTION OUTPUT", pin_body):
            outputs.add(pin)
    return {
        "width": float(size.group(1)), "height": float(size.group(2)),
        "obstructions": re.findall(r"LAYER (\S+) ;", obstruction.group(1)),
        "supply": supply, "outputs": outputs,
    }


def read_gds(path, top):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout Python module is needed to read the GDS")
    layout = kdb.Layout()
    layout.read(str(need(path)))
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path}: no cell {top}")
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return kdb.Region()
        return kdb.Region(cell.begin_shapes_rec(index)).merged()

    box = cell.bbox()
    lines = []
    for polygon in region(TOP_METAL2_GDS).each():
        bbox = polygon.bbox()
        lines.append([bbox.left * dbu, bbox.bottom * dbu, bbox.right * dbu, bbox.top * dbu])
    return {
        "bbox": [box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu],
        "top_metal1": region(TOP_METAL1_GDS).count(),
        "top_metal2": lines,
    }


def read_settings(*paths):
    """Plain `set name value` lines of the flow's Tcl settings."""
    settings = {}
    for path in paths:
        for line in need(path).read_text().splitlines():
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_stripes(path, settings):
    """Stripes that the power grid script adds, with its variables resolved."""
    stripes = []
    for line in need(path).read_text().splitlines():
        if not line.startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(\w+)\s+(\S+)", line))

        def value(key):
            text = options.get(key)
            if text is None:
                return None
            if text.startswith("$"):
                if text[1:] not in settings:
                    fail(f"{path}: {text} is not set in the level's settings")
                text = settings[text[1:]]
            return float(text)

        stripes.append({
            "grid": options["grid"], "layer": options["layer"], "width": value("width"),
            "pitch": value("pitch"), "offset": value("offset"), "rails": "-followpins" in line,
        })
    if not stripes:
        fail(f"{path}: no add_pdn_stripe")
    return stripes


# =============================================================================
# Reports
# =============================================================================

def read_signoff(folder, level, files):
    """Sign-off report of a level, which must have judged these very files."""
    report_path = need(Path(folder) / "report.json")
    report = json.loads(report_path.read_text())
    # A speed grade's configuration carries the grade after the level's name
    if not re.fullmatch(re.escape(level) + r"(_\d+)?", str(report.get("name"))):
        fail(f"{report_path} judges {report.get('name')}, not {level} or a grade of it")
    for path in files:
        recorded = report.get("inputs", {}).get(str(path))
        if recorded is None:
            fail(f"{report_path} does not name {path} among its inputs")
        if recorded != sha256(path):
            fail(f"{report_path} judged another {path} than the one read here")
    report["path"] = str(report_path)
    return report


def read_flat(path):
    """Clock tree table and limits of the project's flat timing report."""
    rows = []
    limits = {}
    over = []
    in_table = False
    for line in need(path).read_text().splitlines():
        words = line.split()
        if line.startswith("mode") and "insertion" in line:
            in_table = True
            continue
        if in_table:
            if not words:
                in_table = False
                continue
            # Reports since the clock gates add the gated registers and the gates
            if len(words) == 11:
                mode, corner, domain, region, registers, gated, gates, skew, insertion, from_pin, at_pin = words
            elif len(words) == 9:
                mode, corner, domain, region, registers, skew, insertion, from_pin, at_pin = words
                gated, gates = "0", "0"
            else:
                fail(f"{path}: unread clock tree line: {line}")
            rows.append({
                "mode": mode, "corner": corner, "domain": domain, "region": region,
                "registers": int(registers), "gated": int(gated), "gates": int(gates),
                "skew": float(skew), "insertion": float(insertion),
                "from_pin": None if from_pin == "-" else float(from_pin),
                "at_pin": None if at_pin == "-" else float(at_pin),
            })
            continue
        match = re.match(r"^(PASS|FAIL) (skew|insertion) (.*): \S+ ns, limit (\S+)$", line)
        if match:
            verdict, kind, what, limit = match.groups()
            if verdict == "FAIL":
                over.append(line[5:])
            if kind == "skew":
                key = "skew_block" if "across the block" in what else "skew_partition"
            elif "from the block pin" in what:
                key = "insertion_block"
            elif " in u_part" in what:
                key = "insertion_partition"
            else:
                key = "insertion_to_partition"
            limits[key] = float(limit)
    if not rows:
        fail(f"{path}: no clock tree table")
    for key in ("skew_block", "skew_partition", "insertion_block", "insertion_partition",
                "insertion_to_partition"):
        if key not in limits:
            fail(f"{path}: no limit found for {key.replace('_', ' ')}")
    return rows, limits, over


def read_scan(path):
    chains = []
    summary = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "chain":
            continue
        if words[0].isdigit() and len(words) == 5:
            chains.append({"chain": int(words[0]), "flops": int(words[1]), "lockups": int(words[2])})
        elif len(words) == 2 and words[1].isdigit():
            summary[words[0]] = int(words[1])
        else:
            fail(f"{path}: unread line: {line}")
    if not chains or "scan_chains" not in summary or summary["scan_chains"] != len(chains):
        fail(f"{path}: the chain table and its summary disagree")
    return chains, summary


def read_limits(path):
    limits = tomllib.loads(need(path).read_text())
    if "ir_drop_pct" not in limits.get("limits", {}):
        fail(f"{path}: no ir_drop_pct in [limits]")
    return limits


# =============================================================================
# SDC
# =============================================================================

def sdc_sections(path):
    """Commands of a constraints file under its ruled section titles."""
    lines = need(path).read_text().splitlines()
    sections = []
    title = "Header"
    index = 0
    joined = []
    while index < len(lines):
        line = lines[index]
        if re.match(r"^# =+$", line) and index + 2 < len(lines) and re.match(r"^# =+$", lines[index + 2]):
            title = lines[index + 1].lstrip("# ").strip()
            index += 3
            continue
        text = line.strip()
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        if text and not text.startswith("#"):
            joined.append((title, text))
        index += 1
    for title, text in joined:
        description = describe(text)
        if description:
            if not sections or sections[-1][0] != title:
                sections.append((title, []))
            if description not in sections[-1][1]:
                sections[-1][1].append(description)
    return sections


def describe(command):
    words = command.split()
    if not words:
        return None
    name = words[0]
    options = dict(re.findall(r"-(\w+)\s+([^\s\[\]]+)", command))
    flags = set(re.findall(r"(?<!\S)-(\w+)(?=\s|$)", command))
    if name == "create_clock":
        return f"clock {options['name']}, {options['period']} ns"
    if name == "create_generated_clock":
        source = re.search(r"-source\s+\[get_(?:ports|pins)\s+(\S+)\]", command)
        master = options.get("master_clock", source.group(1) if source else "source")
        text = f"clock {options['name']}, {master} / {options['divide_by']}"
        return text + (", inverted" if "invert" in flags else "")
    if name == "set_clock_uncertainty":
        kind = "setup" if "setup" in flags else "hold"
        value = command.split()[2]
        return f"uncertainty {kind} {value} ns"
    if name == "set_timing_derate":
        kind = "early" if "early" in flags else "late"
        value = command.split()[-1]
        return f"derate {kind} {value}"
    if name in ("set_input_delay", "set_output_delay"):
        kind = "input" if name == "set_input_delay" else "output"
        bound = "max" if "max" in options else "min"
        clock = options.get("clock", "mean clock arrival")
        return f"{kind} {bound} {options[bound]} ns ({clock})"
    if name == "set_max_delay":
        return f"max delay {words[1]} ns"
    if name == "set_false_path":
        return "false path, hold" if "hold" in flags else "false path"
    if name == "set_case_analysis":
        target = re.search(r"get_ports\s+\{?([^}\]]+)\}?\]", command)
        return f"{target.group(1).strip() if target else 'pins'} = {words[1]}"
    if name == "set_max_transition":
        scope = "clock paths" if "clock_path" in flags else "data paths" if "data_path" in flags else "every net"
        value = [word for word in words[1:] if re.match(r"^[\d.]+$", word)]
        return f"max transition {value[0]} ns, {scope}"
    if name == "set_driving_cell":
        return f"driver {options['lib_cell']}"
    if name == "set_load":
        return f"load {float(words[1]) * 1000:.0f} fF"
    if name in TCL_COMMANDS or name == "}":
        return None
    fail(f"unread constraint command: {command}")


# =============================================================================
# Tables
# =============================================================================

def table(header, rows):
    """A simple table. A cell may hold several lines, except in the first column."""
    cells = [[str(cell).split("\n") for cell in row] for row in [header] + rows]
    widths = [max(len(line) for row in cells for line in row[column]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for number, row in enumerate(cells):
        height = max(len(cell) for cell in row)
        for line in range(height):
            parts = [(cell[line] if line < len(cell) else "").ljust(width)
                     for cell, width in zip(row, widths)]
            out.append("  ".join(parts).rstrip())
        if number == 0:
            out.append(rule)
    out.append(rule)
    return "\n".join(out)


def over_rows(lines):
    grouped = defaultdict(list)
    for line in lines:
        match = re.match(r"(insertion|skew) (.*) (func|shift) (slow|fast): (\S+) ns, limit (\S+)", line)
        if match is None:
            fail(f"unread limit line of the flat report: {line}")
        kind, what, mode, corner, value, limit = match.groups()
        what = re.sub(r"u_part\d", "u_partN", what)
        grouped[(kind, what, mode, corner, limit)].append(float(value))
    return [[f"{kind} {what}", f"{mode} {corner}",
             span_text(values).replace(",", "") if len(values) > 1 else f"{values[0]:.2f}", limit]
            for (kind, what, mode, corner, limit), values in grouped.items()]


def block(name, intro, body):
    intro = textwrap.fill(intro, 96, break_on_hyphens=False)
    return f".. begin {name}\n\n{intro}\n\n{body}\n\n.. end {name}\n"


def wrap(text, width):
    lines = [""]
    for word in text.split(" "):
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return "\n".join(lines)


def um(value, digits=2):
    return f"{value:,.{digits}f}"


def span_text(values):
    return f"{um(min(values))} to {um(max(values))}"


# =============================================================================
# Figures
# =============================================================================

def pin_rows(layout, interfaces):
    die = layout["die"]
    groups = defaultdict(list)
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin, die)
        groups[(edge, interfaces(name))].append((name, pin))
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows = []
    for edge, interface in sorted(groups, key=lambda key: (order[key[0]], key[1])):
        pins = groups[(edge, interface)]
        along = sorted(pin["x"] if edge in ("north", "south") else pin["y"] for _, pin in pins)
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        pitch = um(min(steps)) if steps else "-"
        layers = sorted({pin["shapes"][0][0] for _, pin in pins})
        ports = sorted({base_name(name) for name, _ in pins})
        rows.append([edge, interface, wrap(", ".join(ports), 40), len(pins), ", ".join(layers), pitch,
                     span_text(along) if len(along) > 1 else um(along[0])])
    return rows


def top_interface(name):
    base = base_name(name)
    if base in ("hit", "fe_clk"):
        return "hits"
    if base.startswith("lane_"):
        return "lanes"
    if base in ("clk_core", "rst_n"):
        return "clock and reset"
    if base.startswith("scan_") or base == "test_mode":
        return "scan"
    return "APB"


def part_interface(name):
    base = base_name(name)
    if base in ("hit", "fe_clk"):
        return "hits"
    if base.startswith("nbr_"):
        return "neighbours"
    if base in ("clk_core", "clk_fe", "rst_core_n", "rst_fe_n"):
        return "clocks and resets"
    if base.startswith("scan_") or base == "test_mode":
        return "scan"
    return "crossbar"


def trace_scan(layout, start, forward, outputs):
    """Partition pin that a top scan port reaches through buffers, or None.
    Going back from an output port, only a partition output counts, since the
    last register of a top chain may also drive a partition input."""
    if "by_pin" not in layout:
        layout["by_pin"] = defaultdict(list)
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                layout["by_pin"][(inst, pin)].append(net)
    by_pin = layout["by_pin"]
    components = layout["components"]
    net_list = by_pin.get(("PIN", start), [])
    seen = set()
    while net_list:
        net = net_list.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            if master == PARTITION and (forward or pin in outputs):
                return inst, pin
            if not PASS_MASTERS.match(master):
                continue
            if forward and pin not in OUTPUT_PINS:
                for output in OUTPUT_PINS:
                    net_list.extend(by_pin.get((inst, output), []))
            elif not forward and pin in OUTPUT_PINS:
                net_list.extend(by_pin.get((inst, "A"), []))
    return None


def grid_rows(level, stripes, special):
    """Stripes as set in the grid script, against those in the routed DEF."""
    rows = []
    for stripe in stripes:
        if stripe["rails"]:
            continue
        layer = stripe["layer"]
        shapes = [shape for net in ("VDD", "VSS") for shape in special.get(net, [])
                  if shape[0] == layer and abs(shape[1] - stripe["width"]) < 1e-3]
        if not shapes:
            fail(f"{level}: no {layer} stripe of {stripe['width']} um in the DEF")
        vertical = sum(1 for shape in shapes if shape[2] == shape[4]) > len(shapes) / 2
        direction = "north to south" if vertical else "east to west"
        per_net = {}
        for net in ("VDD", "VSS"):
            centres = sorted({shape[2] if vertical else shape[3] for shape in special.get(net, [])
                              if shape[0] == layer and abs(shape[1] - stripe["width"]) < 1e-3})
            steps = [round(b - a, 2) for a, b in zip(centres, centres[1:])]
            # Straps broken around macros leave odd steps, so the usual one is the pitch
            usual = max(set(steps), key=steps.count) if steps else None
            per_net[net] = (len(centres), usual)
        for net, (_, usual) in per_net.items():
            if stripe["pitch"] is not None and usual is not None and abs(usual - stripe["pitch"]) > 0.01:
                fail(f"{level}: {net} {layer} straps stand {usual} um apart in the DEF, "
                     f"against the pitch of {stripe['pitch']} um")
        count = sum(number for number, _ in per_net.values())
        scope = "over the macros" if stripe["grid"] not in ("core",) else "whole core"
        rows.append([layer, scope, direction, um(stripe["width"]),
                     um(stripe["pitch"]) if stripe["pitch"] else "-", count])
    return rows


def topmetal2_figures(gds, die):
    lines = gds["top_metal2"]
    if not lines:
        return None
    widths = sorted({round(min(x2 - x1, y2 - y1), 3) for x1, y1, x2, y2 in lines})
    horizontal = all((x2 - x1) >= (y2 - y1) for x1, y1, x2, y2 in lines)
    if not horizontal:
        fail("the TopMetal2 lines of the top do not all run east to west")
    ordered = sorted(lines, key=lambda box: box[1])
    gaps = [round(upper[1] - lower[3], 3) for lower, upper in zip(ordered, ordered[1:])]
    least = gaps.index(min(gaps))
    return {
        "count": len(lines), "widths": widths, "gaps": gaps,
        "least_at": (ordered[least][3], ordered[least + 1][1]),
        "south": ordered[0][1] - die[1], "north": die[3] - ordered[-1][3],
        "west": min(box[0] for box in lines) - die[0], "east": die[2] - max(box[2] for box in lines),
        "length": max(box[2] - box[0] for box in lines),
    }


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Integration figures of one routed run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--part", required=True, help="build folder of the partition")
    parser.add_argument("--top", required=True, help="build folder of the top")
    parser.add_argument("--signoff-part", required=True)
    parser.add_argument("--signoff-top", required=True)
    parser.add_argument("--flat", required=True, help="flat timing report of the top")
    parser.add_argument("--target", default="make datasheet")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = generate(args)
    except DatasheetError as error:
        print(f"datasheet: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f"datasheet: wrote {args.output} for run {args.run}")
    return 0


def generate(args):
    run = args.run
    part_dir = Path(args.part)
    top_dir = Path(args.top)

    # ----------------------------------------------------------- Inputs --
    part_def = read_def(part_dir / "eco.def")
    top_def = read_def(top_dir / "eco.def", with_nets=True)
    part_lef = read_lef_macro(part_dir / f"{PARTITION}.lef", PARTITION)
    part_gds = read_gds(part_dir / "final.gds", PARTITION)
    top_gds = read_gds(top_dir / "final.gds", TOP)
    part_settings = read_settings("flow/common/settings.tcl", "flow/dlp_part/setup.tcl")
    top_settings = read_settings("flow/common/settings.tcl", "flow/dlp_top/setup.tcl")
    part_stripes = read_stripes("flow/dlp_part/pdn.tcl", part_settings)
    top_stripes = read_stripes("flow/dlp_top/pdn.tcl", top_settings)
    part_limits = read_limits("signoff/dlp_part.limits.toml")
    top_limits = read_limits("signoff/dlp_top.limits.toml")
    part_report = read_signoff(args.signoff_part, PARTITION,
                               [part_dir / "eco.def", part_dir / "final.gds"])
    top_report = read_signoff(args.signoff_top, TOP,
                              [top_dir / "eco.def", top_dir / "final.gds", part_dir / "final.gds",
                               part_dir / f"{PARTITION}.lef"])
    clock_rows, clock_limits, clock_over = read_flat(args.flat)
    part_chains, part_scan = read_scan(part_dir / "scan_chains.txt")
    top_chains, top_scan = read_scan(top_dir / "scan_chains.txt")

    for level, layout, gds in ((PARTITION, part_def, part_gds), (TOP, top_def, top_gds)):
        if layout["design"] != level:
            fail(f"the DEF of {level} holds {layout['design']}")
        if any(abs(a - b) > 0.01 for a, b in zip(layout["die"], gds["bbox"])):
            fail(f"{level}: the GDS box {gds['bbox']} is not the DEF's die {layout['die']}")
        if gds["top_metal1"] == 0:
            fail(f"{level}: the GDS has no TopMetal1, so it is not the routed level")
    if abs(part_lef["width"] - part_def["die"][2]) > 0.01 or abs(part_lef["height"] - part_def["die"][3]) > 0.01:
        fail("the partition's LEF size is not its DEF's die")

    # The flat report names no layout, so its register counts must match the chains
    for row in clock_rows:
        if row["region"].startswith("u_part") and (row["mode"], row["corner"]) == ("func", "slow"):
            counted = sum(other["registers"] for other in clock_rows
                          if (other["mode"], other["corner"], other["region"]) == ("func", "slow", row["region"]))
            if counted != part_scan["scan_flops"]:
                fail(f"{args.flat} counts {counted} registers in {row['region']}, the partition's chains "
                     f"{part_scan['scan_flops']}, so it is not of this layout")

    blocks = []

    # -------------------------------------------------------------- Outline --
    rows = []
    for level, layout, report in ((PARTITION, part_def, part_report), (TOP, top_def, top_report)):
        lx, ly, ux, uy = layout["die"]
        macros = defaultdict(int)
        for master, *_ in layout["components"].values():
            if master == PARTITION or master.startswith("RM_"):
                macros[master] += 1
        rows.append([level, f"{um(ux - lx)} x {um(uy - ly)}", f"{(ux - lx) * (uy - ly) / 1e6:.3f}",
                     "\n".join(f"{count} x {master}" for master, count in sorted(macros.items())),
                     f"{report['verdict']} ({report['path']})"])
    blocks.append(block(
        "outline",
        f"The outline of each level in run {run} is listed below, from the routed DEF, with the GDS "
        f"bounding box checked equal to it and the verdict of the sign-off run that judged the same "
        f"DEF and GDS.",
        table(["Level", "Die um", "Area mm2", "Macros", "Sign-off"], rows)))

    # ----------------------------------------------------------------- Pins --
    rows = [[level] + row
            for level, layout, interfaces in ((TOP, top_def, top_interface),
                                              (PARTITION, part_def, part_interface))
            for row in pin_rows(layout, interfaces)]
    pin_shapes = {}
    for level, layout in ((TOP, top_def), (PARTITION, part_def)):
        sizes = set()
        for pin in layout["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            box = pin["shapes"][0][1]
            across, deep = box[2] - box[0], box[3] - box[1]
            if edge_of(pin, layout["die"]) in ("west", "east"):
                across, deep = deep, across
            sizes.add((round(across, 3), round(deep, 3)))
        pin_shapes[level] = " or ".join(f"{um(w)} um wide and {um(d)} um deep" for w, d in sorted(sizes))
    blocks.append(block(
        "pins",
        f"The signal pins of each level in run {run} are listed below by edge, from the routed DEF. "
        f"The pitch is the least distance between neighbouring pins of a group and the span runs "
        f"along the edge from the die's lower left corner. Every pin is a rectangle on the die "
        f"boundary, {pin_shapes[TOP]} at the top and {pin_shapes[PARTITION]} in the partition.",
        table(["Level", "Edge", "Interface", "Ports", "Pins", "Layer", "Pitch um", "Span um"], rows)))

    # ----------------------------------------------------------- Placement --
    partitions = sorted((name, value) for name, value in top_def["components"].items()
                        if value[0] == PARTITION)
    if len(partitions) != 4:
        fail(f"the top places {len(partitions)} partitions, not 4")
    rows = []
    for index, (name, (_, x, y, orient)) in enumerate(partitions):
        right = x + part_lef["width"]
        if index + 1 < len(partitions):
            channel = um(partitions[index + 1][1][1] - right)
        else:
            channel = "-"
        rows.append([name, um(x), um(y), um(right), um(y + part_lef["height"]), orient, channel])
    fifos = sorted(value for value in top_def["components"].values()
                   if value[0] == "RM_IHPSG13_2P_256x16_c2_bm_bist")
    blocks.append(block(
        "placement",
        f"The four partitions stand in the top as listed below (run {run}), in DEF orientation (N is "
        f"upright), with the channel to the next partition east. The eight lane FIFOs stand along the "
        f"south edge at y = {um(fifos[0][2])} um, orientation {', '.join(sorted({f[3] for f in fifos}))}.",
        table(["Instance", "x um", "y um", "East um", "North um", "Orientation", "Channel um"], rows)))

    # ---------------------------------------------------------- Clock entry --
    rows = []
    for level, layout, names in ((TOP, top_def, ["clk_core", "pclk", "rst_n", "presetn"]),
                                 (PARTITION, part_def, ["clk_core", "clk_fe", "rst_core_n", "rst_fe_n"])):
        for name in names:
            pin = layout["pins"].get(name)
            if pin is None:
                fail(f"{level} has no pin {name}")
            edge = edge_of(pin, layout["die"])
            along = pin["x"] if edge in ("north", "south") else pin["y"]
            rows.append([level, name, edge, pin["shapes"][0][0], um(along)])
    west = sorted((pin["y"], name) for name, pin in top_def["pins"].items()
                  if pin["use"] not in ("POWER", "GROUND") and edge_of(pin, top_def["die"]) == "west")
    blocks.append(block(
        "clock_pins",
        f"The clock and reset pins of each level in run {run} are listed below, with their position "
        f"along the edge. The lowest pin of the top's west edge is {west[0][1]}.",
        table(["Level", "Pin", "Edge", "Layer", "Position um"], rows)))

    # ----------------------------------------------------------- Clock tree --
    rows = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for domain in ("clk_core", "clk_fe", "clk_link", "pclk"):
                block_row = [row for row in clock_rows if (row["mode"], row["corner"], row["domain"],
                                                            row["region"]) == (mode, corner, domain, "block")]
                if not block_row:
                    continue
                block_row = block_row[0]
                parts = [row for row in clock_rows if (row["mode"], row["corner"], row["domain"]) ==
                         (mode, corner, domain) and row["region"] != "block"]
                if parts:
                    at_pin = span_text([row["at_pin"] for row in parts]).replace(",", "")
                    from_pin = f"{max(row['from_pin'] for row in parts):.2f}"
                    skew_in = f"{max(row['skew'] for row in parts):.2f}"
                else:
                    at_pin = from_pin = skew_in = "-"
                rows.append([f"{mode} {corner}", domain, f"{block_row['registers']:,}",
                             f"{block_row['insertion']:.2f}", f"{block_row['skew']:.2f}", at_pin,
                             from_pin, skew_in])
    limit = clock_limits
    blocks.append(block(
        "clock_tree",
        f"The clock tree of run {run} is listed below, from the project's flat timing of the top "
        f"with every partition's netlist and parasitics ({args.flat}). Insertion runs from the block's "
        f"clock pin (clk_core, or pclk for its own domain), or from a partition's clock pin, to the "
        f"clock pins of the registers, and the worst partition is given. Skew is taken on the early and the late arrivals apart. The "
        f"limits are {limit['insertion_block']} ns from the block pin, {limit['insertion_to_partition']} ns "
        f"to a partition's clock pins and {limit['insertion_partition']} ns within a partition, with "
        f"skew of {limit['skew_block']} ns across the block and {limit['skew_partition']} ns within a "
        f"partition.",
        table(["Scene", "Domain", "Registers", "Insertion ns", "Skew ns", "At partition pins ns",
               "In partition ns", "Skew in partition ns"], rows)))
    if clock_over:
        body = table(["Item", "Scene", "Figure ns", "Limit ns"], over_rows(clock_over))
        intro = f"The flat timing report of run {run} finds the figures below over their limits."
    else:
        body = ""
        intro = f"The flat timing report of run {run} finds every clock tree figure within its limit."
    blocks.append(block("clock_over", intro, body))

    # ----------------------------------------------------------------- Scan --
    lockups = defaultdict(list)
    for name in top_def["components"]:
        match = re.match(r"scan_lockup_(\d+)_\d+$", name)
        if match:
            lockups[(TOP, int(match.group(1)))].append(name)
    for name in part_def["components"]:
        match = re.match(r"scan_lockup_(\d+)_\d+$", name)
        if match:
            lockups[(PARTITION, int(match.group(1)))].append(name)
    rows = []
    for chain in top_chains:
        number = chain["chain"]
        if len(lockups[(TOP, number)]) != chain["lockups"]:
            fail(f"top chain {number}: the DEF has {len(lockups[(TOP, number)])} lockup latches, "
                 f"the chain table {chain['lockups']}")
        for port, buffer in ((f"scan_in[{number}]", f"scan_in_buffer_{number}"),
                             (f"scan_out[{number}]", f"scan_out_buffer_{number}")):
            if buffer not in {inst for inst, _ in top_def["nets"].get(port, [])}:
                fail(f"top chain {number}: {port} does not meet {buffer}")
        rows.append([TOP, number, f"scan_in[{number}], scan_out[{number}]", chain["flops"],
                     ", ".join(sorted(lockups[(TOP, number)])) or "-"])
    reach = defaultdict(dict)
    for name in top_def["pins"]:
        if base_name(name) in ("scan_in", "scan_out"):
            found = trace_scan(top_def, name, base_name(name) == "scan_in", part_lef["outputs"])
            if found is not None:
                inst, pin = found
                if base_name(pin) != base_name(name):
                    fail(f"{name} reaches {inst}/{pin}")
                reach[bit_of(pin)][inst + "/" + base_name(name)] = bit_of(name)
    for chain in part_chains:
        number = chain["chain"]
        if len(lockups[(PARTITION, number)]) != chain["lockups"]:
            fail(f"partition chain {number}: the DEF and the chain table disagree on lockup latches")
        found = reach.get(number, {})
        bits = []
        for inst, _ in partitions:
            scan_in = found.get(f"{inst}/scan_in")
            scan_out = found.get(f"{inst}/scan_out")
            if scan_in is None or scan_in != scan_out:
                fail(f"{inst} chain {number}: the top's scan ports do not reach it in pairs")
            bits.append(str(scan_in))
        rows.append([PARTITION, number, f"scan_in[{number}], scan_out[{number}];\n"
                     f"bits {', '.join(bits)} at the top", chain["flops"],
                     ", ".join(sorted(lockups[(PARTITION, number)])) or "-"])
    chain_count = top_scan["scan_chains"] + len(partitions) * part_scan["scan_chains"]
    blocks.append(block(
        "scan",
        f"The scan chains of run {run} are listed below, from each level's chain table and its DEF. "
        f"The partition bits at the top are traced through the port buffers of the top's DEF, in the "
        f"order {', '.join(name for name, _ in partitions)}. The block has {chain_count} chains, "
        f"the longest of {max(c['flops'] for c in top_chains + part_chains)} flops.",
        table(["Level", "Chain", "Ports", "Flops", "Lockup latches"], rows)))

    # ---------------------------------------------------------------- Power --
    rows = [[PARTITION] + row for row in grid_rows(PARTITION, part_stripes, part_def["special"])]
    rows += [[TOP] + row for row in grid_rows(TOP, top_stripes, top_def["special"])]
    blocks.append(block(
        "grid",
        f"The power straps of each level in run {run} are listed below, as the grid scripts set them "
        f"and as checked in the routed DEF. The Metal1 rails of both levels ({part_settings['rail_width']} um) "
        f"are left out.",
        table(["Level", "Layer", "Extent", "Direction", "Width um", "Pitch um", "Lines"], rows)))

    rows = []
    for level, layout in ((TOP, top_def), (PARTITION, part_def)):
        for net in ("VDD", "VSS"):
            pin = layout["pins"].get(net)
            if pin is None:
                fail(f"{level} has no {net} pin")
            layers = sorted({layer for layer, _ in pin["shapes"]})
            boxes = [box for _, box in pin["shapes"]]
            widths = sorted({round(min(b[2] - b[0], b[3] - b[1]), 3) for b in boxes})
            if level == PARTITION and part_lef["supply"].get(net) != layers:
                fail(f"the partition's LEF puts {net} on {part_lef['supply'].get(net)}, its DEF on {layers}")
            rows.append([level, net, ", ".join(layers), len(boxes), ", ".join(um(w) for w in widths)])
    blocks.append(block(
        "supply_pins",
        f"The supply pins of each level in run {run} are listed below, from the routed DEF and, for the "
        f"partition, checked against its LEF.",
        table(["Level", "Net", "Layer", "Shapes", "Width um"], rows)))

    tm2 = topmetal2_figures(top_gds, top_def["die"])
    if tm2 is None:
        fail("the top's GDS has no TopMetal2")
    if part_gds["top_metal2"]:
        fail("the partition's GDS holds TopMetal2, which the top reserves for its own straps")
    widest = max(tm2["widths"])
    gap = max(set(tm2["gaps"]), key=tm2["gaps"].count)
    least = min(tm2["gaps"])
    narrow_line = min(TM2_WIDE_UM, gap - 2 * TM2_SPACE_UM)
    if narrow_line < 2.0:
        fail(f"no TopMetal2 line fits the usual gap of {gap} um")
    wide_line = gap - 2 * TM2_WIDE_SPACE_UM
    edge_clear = {side: max(0.0, TM2_WIDE_SPACE_UM - tm2[side]) for side in ("north", "south")}
    rows = [
        ["block's straps", f"{tm2['count']} lines, east to west, {', '.join(um(w) for w in tm2['widths'])} um wide, "
                           f"{um(tm2['length'])} um long"],
        ["gap between straps", f"{um(gap)} um, {um(least)} um at the least "
                               f"(y = {um(tm2['least_at'][0])} to {um(tm2['least_at'][1])} um)"],
        ["straps to the die edge", f"north {um(tm2['north'])}, south {um(tm2['south'])}, "
                                   f"west {um(tm2['west'])}, east {um(tm2['east'])} um"],
        ["chip line in a gap, up to 5 um wide", f"at most {um(narrow_line)} um wide, {um(TM2_SPACE_UM)} um "
                                                f"from each strap (TM2.b)"],
        ["chip line in a gap, wider than 5 um", f"at most {um(wide_line)} um wide, {um(TM2_WIDE_SPACE_UM)} um "
                                                f"from each strap (TM2.bR)" if wide_line > TM2_WIDE_UM
         else "does not fit"],
        ["chip line wider than 5 um along the north or south edge",
         "may abut the die" if not any(edge_clear.values()) else
         f"at least {um(edge_clear['north'])} um off the north edge and {um(edge_clear['south'])} um "
         f"off the south edge"],
    ]
    blocks.append(block(
        "topmetal2",
        f"TopMetal2 over the top in run {run} is measured in its GDS as listed below. The block's own "
        f"straps are {'not ' if widest <= TM2_WIDE_UM else ''}wider than {TM2_WIDE_UM:g} um, so "
        f"TM2.bR ({TM2_WIDE_SPACE_UM:g} um beside a line wider than {TM2_WIDE_UM:g} um over more than "
        f"{TM2_RUN_UM:g} um) binds only where the chip's own line is wide. The partition's GDS holds no "
        f"TopMetal2.",
        table(["Item", "Figure"], rows)))

    # ------------------------------------------------------------- IR drop --
    rows = []
    total = 0.0
    for level, limits, report in ((TOP, top_limits, top_report), (PARTITION, part_limits, part_report)):
        share = limits["limits"]["ir_drop_pct"]
        total += share
        figures = report["figures"]
        if "ir_drop_pct" not in figures:
            fail(f"{report['path']} has no IR drop figure")
        rows.append([level, f"{share:g}", f"{share / 100 * NOMINAL_SUPPLY_V * 1000:.0f}",
                     f"{figures['ir_drop_pct']:.2f}", f"{figures['ir_drop_mv']:.2f}",
                     f"{figures['power_mw']:.1f}"])
    rows.append(["both levels", f"{total:g}", f"{total / 100 * NOMINAL_SUPPLY_V * 1000:.0f}", "", "", ""])
    blocks.append(block(
        "ir_drop",
        f"The static IR drop limit is shared between the levels as listed below, from each level's "
        f"sign-off limits, with the worst rail that sign-off measured at the power of the sustained "
        f"workload in run {run} ({part_report['path']}, {top_report['path']}). Each level's drop is "
        f"measured from its own supply pins. The millivolts are taken at {NOMINAL_SUPPLY_V} V.",
        table(["Level", "Share %", "Share mV", "Measured %", "Measured mV", "Power mW"], rows)))

    # -------------------------------------------------- Keep-outs and layers --
    rows = []
    for level, settings, limits, report, layout in (
            (PARTITION, part_settings, part_limits, part_report, part_def),
            (TOP, top_settings, top_limits, top_report, top_def)):
        used = [key[len("wire_length_"):-len("_um")] for key, value in report["figures"].items()
                if key.startswith("wire_length_") and key.endswith("_um") and key != "wire_length_um"
                and value > 0]
        placement = sum(1 for kind, _ in layout["blockages"] if kind == "placement")
        rows.append([level, settings["signal_layers"], settings["clock_layers"], ", ".join(used),
                     limits["routing"]["top_supply_layer"], placement])
    blocks.append(block(
        "layers",
        f"The routing layers of each level in run {run} are listed below: those that the flow allows, "
        f"those that carry signal wires in sign-off's measure, and the top supply layer. The "
        f"partition's LEF obstructs {', '.join(part_lef['obstructions'])} over its whole outline.",
        table(["Level", "Signal layers", "Clock layers", "Signal wires on", "Supply pins on",
               "Placement blockages"], rows)))

    # ------------------------------------------------------------------ SDC --
    rows = []
    changed = []
    for level, report in ((TOP, top_report), (PARTITION, part_report)):
        for mode in ("func", "shift"):
            path = Path("constraints") / level / f"{mode}.sdc"
            if report.get("inputs", {}).get(str(path)) != sha256(need(path)):
                changed.append(str(path))
            first = True
            for title, items in sdc_sections(path):
                rows.append([f"{level} {mode}" if first else "", title, "\n".join(items)])
                first = False
    if changed:
        judged = (f"The files {', '.join(changed)} have changed since sign-off judged run {run}, and the "
                  f"table gives them as they stand now.")
    else:
        judged = f"They are the files that sign-off judged in run {run}."
    blocks.append(block(
        "sdc",
        f"The constraints of each level and mode hold the items below, read from the constraints "
        f"files under their section titles. A delay against the mean clock arrival is referred to "
        f"the clock pin of the register nearest the clock's mean arrival, so it leaves out the "
        f"level's own insertion delay. {judged}",
        table(["Level and mode", "Section", "Constraints"], rows)))

    banner = (
        ".. " + "-" * 76 + "\n"
        ".. integration_figures.rst : integration figures of one run\n"
        ".. " + "-" * 76 + "\n"
        f"..\n.. Generated by doc/datasheet.py ({args.target} RUN={run}) from the routed\n"
        f".. levels in {part_dir} and {top_dir}. Do not edit.\n\n")
    title = f"Integration Figures, Run {run}"
    heading = "=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n"
    return banner + heading + "\n".join(blocks)


if __name__ == "__main__":
    sys.exit(main())
