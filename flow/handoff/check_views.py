# ----------------------------------------------------------------------------
# check_views.py : hand-off views of a level checked against each other
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# Outline coordinates agree to one database unit
OUTLINE_TOLERANCE_UM = 0.001

SETUP_CHECKS = ("setup_", "recovery_")
HOLD_CHECKS = ("hold_", "removal_")
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational", "three_state")


class ViewError(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_lef(path, level):
    """Outline and pins of the level's macro: {name: (direction, use)}."""
    macro = None
    size = origin = None
    pins = {}
    pin = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != level:
            continue
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and pin is None:
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL"]
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pins[pin][1] = words[1].upper()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == level:
            macro = None
    if size is None:
        raise ViewError(f"{path}: no macro {level} with a SIZE")
    origin = origin or (0.0, 0.0)
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return outline, {name: tuple(value) for name, value in pins.items()}


def read_verilog_ports(path, level):
    """Ports of one module, bit by bit: {name: direction}."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {level}")
    body = text[start.end():]
    body = body[:re.search(r"^\s*endmodule", body, re.M).start()]
    ports = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        direction = words[0]
        rest = " ".join(words[1:])
        match = re.match(r"(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest)
        names = (match.group(3) if match else rest).split(",")
        for name in (name.strip().lstrip("\\") for name in names):
            if not name:
                continue
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {level} has no ports")
    return ports


def connected_ports(path, level, ports):
    """Port bits that a net of the module's body reaches."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\s*\(.*?\);", text, re.M | re.S)
    body = text[start.end():]
    body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    found = set()
    for match in re.finditer(r"(?<![\w$.\\])([A-Za-z_]\w*)(\[\d+\])?(?=\s*[,)}])", body):
        name = match.group(1) + (match.group(2) or "")
        if name in ports:
            found.add(name)
        elif not match.group(2):
            found.update(bit for bit in ports if bit.startswith(name + "["))
    return found


def verilog_instances(path, level):
    """Instance names and their cells in one module."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {level}")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for match in pattern.finditer(text, start.end()):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[match.group(2).lstrip("\\")] = match.group(1)
    return instances


LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<close>\})'
    r'|(?P<name>[A-Za-z_][\w.]*)\s*(?:\((?P<args>[^()]*)\)\s*(?P<open>\{)?\s*;?'
    r'|:\s*(?P<value>"[^"]*"|[^;]*?)\s*;))')


def read_liberty(path, level):
    """Pins of the level's cell: {name: {"direction", "arcs": [(type, related)]}}
    and the names of its supply pins."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = [{"group": "root", "args": "", "attrs": {}, "children": []}]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("open"):
            group = {"group": match.group("name"), "args": match.group("args").strip().strip('"'),
                     "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("value") is not None:
            stack[-1]["attrs"][match.group("name")] = match.group("value").strip('"')
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")

    cells = [group for library in stack[0]["children"] for group in library["children"]
             if group["group"] == "cell" and group["args"] == level]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {level}")
    pins = {}
    supplies = set()

    def add_pin(group, inherited):
        direction = group["attrs"].get("direction", inherited)
        arcs = [(timing["attrs"].get("timing_type", "combinational"), timing["attrs"].get("related_pin", ""))
                for timing in group["children"] if timing["group"] == "timing"]
        pins[group["args"]] = {"direction": direction, "arcs": arcs,
                               "clock": group["attrs"].get("clock") == "true"}

    for group in cells[0]["children"]:
        if group["group"] == "pg_pin":
            supplies.add(group["args"])
        elif group["group"] == "pin":
            add_pin(group, "")
        elif group["group"] == "bus":
            for member in group["children"]:
                if member["group"] == "pin":
                    add_pin(member, group["attrs"].get("direction", ""))
    return pins, supplies


def read_def_outline(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words and words[0] == "DIEAREA":
                if units is None:
                    raise ViewError(f"{path}: DIEAREA ahead of UNITS")
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                return (min(xs), min(ys), max(xs), max(ys))
            elif words and words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
    raise ViewError(f"{path}: no DIEAREA")


def read_gds_outline(path, level):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(level)
    if cell is None:
        raise ViewError(f"{path}: no cell {level}")
    box = cell.dbbox()
    return (box.left, box.bottom, box.right, box.top)


def port_budgets(config, mode):
    """Name patterns of the ports with an input or output budget in a mode."""
    budgets = {"input": [], "output": []}
    files = [Path(config)]
    data = tomllib.loads(files[0].read_text())
    if "include" in data:
        files.append(Path(data["include"]))
    for file in files:
        for entry in tomllib.loads(file.read_text()).get("timing", {}).get("port", []):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            for side in budgets:
                if f"{side}_ns" in entry or f"{side}_pct" in entry:
                    budgets[side].extend(entry["name"])
    return budgets


def constraint_ports(path):
    """Ports that the constraints make clocks and ports that they hold
    constant, as lists of name patterns."""
    clocks, held = [], []
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("create_clock", "set_case_analysis"):
            continue
        match = re.search(r"\[get_ports\s+(\{[^}]*\}|[^\s\]]+)\]", line)
        if not match or "$" in match.group(1):
            raise ViewError(f"{path}: {words[0]} without a plain port list: {line.strip()}")
        patterns = match.group(1).strip("{}").split()
        (clocks if words[0] == "create_clock" else held).extend(patterns)
    if not clocks:
        raise ViewError(f"{path}: no create_clock on a port")
    return clocks, held


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# =============================================================================
# Checks
# =============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail, faults=()):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        for fault in list(faults)[:10]:
            print(f"      {fault}")
        if len(faults) > 10:
            print(f"      and {len(faults) - 10} more")
        if not passed:
            self.failures += 1


def same_outline(first, second):
    return all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(first, second))


def outline_text(box):
    return "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*(value + 0.0 for value in box))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="functional views")
    parser.add_argument("--shift-liberty", nargs="+", required=True, help="scan shift views")
    parser.add_argument("--func-sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="the level's scan shift constraints")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the port budgets")
    parser.add_argument("--removed-cells", default="sg13g2_fill_*",
                        help="cells left out of the power netlist")
    options = parser.parse_args()
    level = options.level
    report = Report()

    try:
        views = {"func": options.liberty, "shift": options.shift_liberty}
        for path in [options.lef, options.netlist, options.power_netlist, options.def_file, options.gds,
                     options.config, options.func_sdc, options.shift_sdc] + options.liberty + options.shift_liberty:
            if not Path(path).is_file():
                raise ViewError(f"{path}: no such file")
        lef_outline, lef_pins = read_lef(options.lef, level)
        ports = read_verilog_ports(options.netlist, level)
        power_ports = read_verilog_ports(options.power_netlist, level)
        libraries = {path: read_liberty(path, level) for paths in views.values() for path in paths}
        modes = {path: mode for mode, paths in views.items() for path in paths}
        def_outline = read_def_outline(options.def_file)
        gds_outline = read_gds_outline(options.gds, level)
        budgets = {mode: port_budgets(options.config, mode) for mode in views}
        constraints = {"func": constraint_ports(options.func_sdc), "shift": constraint_ports(options.shift_sdc)}
        connected = connected_ports(options.netlist, level, ports)
        instances = verilog_instances(options.netlist, level)
        power_instances = verilog_instances(options.power_netlist, level)
    except (OSError, RuntimeError, ViewError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {'views':<24} {error}")
        print(f"HANDOFF CHECK FAIL {level}: a view could not be read")
        return 1

    signals = {name: direction for name, (direction, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name for name, (direction, use) in lef_pins.items() if use in ("POWER", "GROUND")}

    # LEF pins against the netlist
    faults = [f"{name}: LEF {direction}, netlist {ports.get(name, 'missing')}"
              for name, direction in sorted(signals.items()) if ports.get(name) != direction]
    faults += [f"{name}: netlist {direction}, LEF missing" for name, direction in sorted(ports.items())
               if name not in signals]
    report.item("pins/netlist", not faults and bool(signals),
                f"{len(signals)} LEF signal pins, {len(ports)} netlist ports", faults)

    # LEF pins against each Liberty view
    for path, (pins, lib_supplies) in libraries.items():
        corner = Path(path).stem.removeprefix(f"{level}_")
        faults = [f"{name}: LEF {direction}, Liberty {pins[name]['direction'] if name in pins else 'missing'}"
                  for name, direction in sorted(signals.items())
                  if name not in pins or pins[name]["direction"] != direction]
        faults += [f"{name}: Liberty {pin['direction']}, LEF missing" for name, pin in sorted(pins.items())
                   if name not in signals]
        report.item(f"pins/liberty/{corner}", not faults and bool(signals),
                    f"{len(signals)} LEF signal pins, {len(pins)} Liberty pins", faults)

    # Supply pins in the power netlist and the Liberty views
    faults = [f"{name}: power netlist {power_ports.get(name, 'missing')}" for name in sorted(supplies)
              if power_ports.get(name) != "inout"]
    for path, (pins, lib_supplies) in libraries.items():
        faults += [f"{name}: not a pg_pin of {Path(path).name}" for name in sorted(supplies - lib_supplies)]
    faults += [f"{name}: power netlist port, LEF missing" for name in sorted(power_ports)
               if name not in signals and name not in supplies]
    report.item("pins/supply", not faults and bool(supplies),
                f"{' '.join(sorted(supplies))} in the LEF, power netlist and Liberty views", faults)

    # Power netlist holds every instance but the removed cells
    kept = {name: cell for name, cell in instances.items()
            if not fnmatch.fnmatchcase(cell, options.removed_cells)}
    faults = [f"{name} ({cell}) missing from the power netlist" for name, cell in sorted(kept.items())
              if power_instances.get(name) != cell]
    faults += [f"{name} ({cell}) not in the netlist" for name, cell in sorted(power_instances.items())
               if name not in kept]
    report.item("netlists", not faults,
                f"{len(power_instances)} instances with supplies, {len(instances) - len(kept)} "
                f"{options.removed_cells} left out", faults)

    # One outline in every layout view
    faults = [f"{name} {outline_text(box)}, LEF {outline_text(lef_outline)}"
              for name, box in (("DEF", def_outline), ("GDS", gds_outline)) if not same_outline(box, lef_outline)]
    report.item("outline", not faults, f"LEF, DEF and GDS {outline_text(lef_outline)} um", faults)

    # Every clock port of a mode is a clock pin of that mode's views
    for path, (pins, lib_supplies) in libraries.items():
        view = Path(path).stem.removeprefix(f"{level}_")
        clocks, held = constraints[modes[path]]
        names = sorted(name for name in signals if matches(name, clocks))
        faults = [f"{name}: a clock of the {modes[path]} constraints, no clock pin of the view" for name in names
                  if not pins.get(name, {}).get("clock")]
        report.item(f"clocks/{view}", not faults and bool(names), f"{' '.join(names)} clock pins", faults)

    # Timing arcs at every port with a budget. Clock ports of either mode and
    # ports that the mode holds constant have none.
    clock_ports = [pattern for clocks, held in constraints.values() for pattern in clocks]
    for path, (pins, lib_supplies) in libraries.items():
        view = Path(path).stem.removeprefix(f"{level}_")
        mode = modes[path]
        held = constraints[mode][1]
        fed = {related for pin in pins.values() for kind, related in pin["arcs"]
               if kind.startswith("combinational")}
        faults = []
        covered = 0
        unconnected = set()
        constant = set()
        for side, patterns in budgets[mode].items():
            for name in sorted(signals):
                if signals[name] != side or not matches(name, patterns) or matches(name, clock_ports):
                    continue
                if matches(name, held):
                    constant.add(name)
                    continue
                if name not in connected:
                    unconnected.add(name)
                    continue
                kinds = [kind for kind, related in pins.get(name, {"arcs": []})["arcs"]]
                if side == "input":
                    setup = any(kind.startswith(SETUP_CHECKS) for kind in kinds) or name in fed
                    hold = any(kind.startswith(HOLD_CHECKS) for kind in kinds) or name in fed
                    missing = [check for check, found in (("setup", setup), ("hold", hold)) if not found]
                else:
                    missing = [] if any(kind.startswith(DELAY_ARCS) for kind in kinds) else ["delay"]
                if missing:
                    faults.append(f"{name}: {side} budget, no {' or '.join(missing)} arc")
                else:
                    covered += 1
        detail = f"{covered} ports with a {mode} budget have their arcs"
        if constant:
            detail += f", {len(constant)} held constant"
        if unconnected:
            detail += f", {' '.join(sorted(unconnected))} unconnected in the netlist"
        report.item(f"arcs/{view}", not faults and covered > 0, detail, faults)

    if report.failures:
        print(f"HANDOFF CHECK FAIL {level}: {report.failures} failed")
        return 1
    print(f"HANDOFF CHECK PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
