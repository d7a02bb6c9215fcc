#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_map.py : map an ECO's difference logic onto spare cells
# ----------------------------------------------------------------------------
"""Map a gate netlist of the difference onto the spare cells of a placed or
routed DEF, and write the edits as a layout script and a change list.

The difference's ports meet the base as the cut table says. Every gate of the
difference takes the nearest free spare of its own master, where nearness is
judged from the base pins that it reaches. Wires longer than the repeat
length take spare buffers on the way. With --trial only the tally is written.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# ============================================================================
# Reading
# ============================================================================


def clean(name):
    return name.replace("\\", "")


def matches(name, pattern):
    """Glob match in which * is the only wildcard, so that bus indexes match"""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_lef(paths):
    """Pin directions and sizes of each master"""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"pins": {}, "width": 0.0, "height": 0.0}
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    """Components with places, and nets with their pins"""
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    x = y = None
                    if place:
                        x = int(place.group(2)) / units
                        y = int(place.group(3)) / units
                    components[clean(match.group(1))] = {"master": match.group(2), "x": x, "y": y}
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)(.*)", line)
                if match:
                    current = clean(match.group(1))
                    nets[current] = []
                    rest = match.group(2)
                    collecting = True
                elif current is None:
                    continue
                else:
                    rest = line
                if collecting:
                    head = rest.split("+")[0] if "+" in rest else rest
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        nets[current].append((clean(inst), pin))
                    if "+" in rest or ";" in rest:
                        collecting = False
    return units, components, nets


def read_netlist(path):
    """Ports, instances and assignments of a flat gate netlist"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    body = text.split(";")
    for statement in body:
        match = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
                pins[pin] = clean(net.strip())
            instances[clean(match.group(2))] = {"master": match.group(1), "pins": pins}
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[clean(left)] = clean(right)
    return ports, instances, aliases


# ============================================================================
# Cut table
# ============================================================================


def expand(text):
    """All names of a pattern with [a:b] ranges, outermost range first"""
    match = re.search(r"\[(\d+):(\d+)\]", text)
    if not match:
        return [text]
    low, high = int(match.group(1)), int(match.group(2))
    names = []
    for value in range(low, high + 1):
        names.extend(expand(text[: match.start()] + f"[{value}]" + text[match.end():]))
    return names


def read_cuts(path):
    cuts = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        port, kind, objects = words[0], words[1], words[2:]
        ports = expand(port)
        if kind in ("clock", "reset"):
            for name in ports:
                cuts.append((name, kind, objects[0], None))
            continue
        targets = expand(objects[0])
        if len(targets) != len(ports):
            sys.exit(f"cut table: {port} has {len(ports)} bits and {objects[0]} {len(targets)}")
        extra = objects[1] if len(objects) > 1 else None
        for name, target in zip(ports, targets):
            cuts.append((name, kind, target, extra))
    return cuts


# ============================================================================
# The base
# ============================================================================


class Base:
    def __init__(self, components, nets, masters):
        self.components = components
        self.nets = nets
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst]["master"] if inst in self.components else None

    def is_output(self, inst, pin):
        if inst == "PIN":
            return False
        master = self.masters.get(self.master(inst))
        return master is not None and master["pins"].get(pin) == "OUTPUT"

    def sinks(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if inst != "PIN" and not self.is_output(inst, pin)]

    def outputs(self, inst):
        master = self.masters.get(self.master(inst), {"pins": {}})
        return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT" and (inst, pin) in self.net_of]

    def place(self, inst):
        component = self.components[inst]
        master = self.masters.get(component["master"], {"width": 0.0, "height": 0.0})
        return component["x"] + master["width"] / 2.0, component["y"] + master["height"] / 2.0

    def is_register(self, inst):
        master = self.master(inst) or ""
        return re.match(r"sg13g2_(s?df|dl|lgcp|slgcp)", master) is not None or master not in self.masters or \
            master.startswith("RM_") or inst == "PIN"

    def find_pin(self, pattern):
        inst_pattern, pin = pattern.rsplit("/", 1)
        found = [inst for inst in self.components if matches(inst, inst_pattern)]
        if len(found) != 1:
            sys.exit(f"cut table: {pattern} matches {len(found)} instances")
        return found[0], pin

    def reach(self, inst, memo):
        """Register pins reached from an instance's outputs, as (inst, pin)"""
        if inst in memo:
            return memo[inst]
        memo[inst] = set()
        found = set()
        for pin in self.outputs(inst):
            for sink, sink_pin in self.sinks(self.net_of[(inst, pin)]):
                if self.is_register(sink):
                    found.add((sink, sink_pin))
                else:
                    found |= self.reach(sink, memo)
        memo[inst] = found
        return found


def split_loads(base, net, registers, memo):
    """Loads of a net whose logic reaches only the named registers' data pins,
    in the net's polarity and behind its inverters. Shared buffers and
    inverters are looked through; any other shared gate stops the mapping."""

    def wanted(found):
        inside = {item for item in found if item[1] == "D" and matches(item[0], registers)}
        return inside, found - inside

    direct, inverted = [], []

    def walk(net_name, polarity):
        for sink, pin in base.sinks(net_name):
            if base.is_register(sink):
                continue
            inside, outside = wanted(base.reach(sink, memo))
            if inside and not outside:
                (direct if polarity else inverted).append((sink, pin))
            elif inside:
                master = base.master(sink)
                if re.match(r"sg13g2_buf_", master):
                    walk(base.net_of[(sink, "X")], polarity)
                elif re.match(r"sg13g2_inv_", master):
                    walk(base.net_of[(sink, "Y")], not polarity)
                else:
                    sys.exit(f"split of {net_name}: {sink} ({master}) feeds both sides")

    walk(net, True)
    return direct, inverted


# ============================================================================
# Mapping
# ============================================================================


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_users(net, cells, resolve):
    """Difference gates with a pin on a net"""
    return [name for name, cell in cells.items() if any(resolve(other) == net for other in cell["pins"].values())]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--difference", required=True)
    parser.add_argument("--cuts", required=True)
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("--repeat-length", type=float, default=800.0)
    parser.add_argument("--reach", type=float, default=400.0, help="longest wire that a small cell drives alone")
    parser.add_argument("--tap-reach", type=float, default=100.0,
                        help="longest new branch on a base net that its driver takes without a spare buffer")
    parser.add_argument("--repeaters", nargs="+", default=["sg13g2_buf_8", "sg13g2_buf_2"])
    parser.add_argument("--fanout-limit", type=int, default=8)
    parser.add_argument("--prefix", default="eco_lanes")
    parser.add_argument("--edits", help="layout script of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--trial", action="store_true")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    _, components, nets = read_def(args.def_file)
    base = Base(components, nets, masters)
    ports, cells, aliases = read_netlist(args.difference)
    cuts = read_cuts(args.cuts)

    # Free spares by master, all but tie cells
    free = defaultdict(list)
    for inst, component in components.items():
        if matches(inst, args.spares) and "_tie_" not in inst and component["x"] is not None:
            free[component["master"]].append(inst)
    spare_count = {master: len(names) for master, names in free.items()}

    # Difference nets: port bits and aliases resolve to one name
    def resolve(name):
        while name in aliases:
            name = aliases[name]
        return name

    # ------------------------------------------------------------ Cuts --
    base_net = {}       # difference net -> base net it is
    out_pins = defaultdict(list)  # difference net -> base pins it takes over
    classes = {}        # difference port -> (kind, pattern)
    near_ports = set()  # difference ports whose readers sit by the base driver
    memo = {}
    split_cache = {}
    for port, kind, target, extra in cuts:
        if port not in ports:
            sys.exit(f"cut table: {port} is no port of the difference")
        if kind in ("net", "net_near"):
            if target not in nets:
                sys.exit(f"cut table: no base net {target}")
            base_net[port] = target
            if kind == "net_near":
                near_ports.add(port)
        elif kind == "pin_net":
            base_net[port] = base.net_of[base.find_pin(target)]
        elif kind == "pin":
            out_pins[port].append(base.find_pin(target))
        elif kind in ("split", "split_n"):
            if target not in split_cache:
                split_cache[target] = split_loads(base, target, extra, memo)
            direct, inverted = split_cache[target]
            out_pins[port].extend(direct if kind == "split" else inverted)
        elif kind in ("clock", "reset"):
            classes[port] = (kind, target)
        else:
            sys.exit(f"cut table: unknown kind {kind}")

    # Outputs of the difference may be aliases of other nets
    for port, pins in list(out_pins.items()):
        resolved = resolve(port)
        if resolved != port:
            out_pins[resolved].extend(pins)
            del out_pins[port]

    # ---------------------------------------------------- Dead logic --
    # Gates whose outputs reach no base pin go, repeatedly
    loads = defaultdict(int)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if masters[cell["master"]]["pins"].get(pin) != "OUTPUT":
                loads[resolve(net)] += 1
    for net, pins in out_pins.items():
        loads[net] += len(pins)
    kept = dict(cells)
    changed = True
    while changed:
        changed = False
        for name, cell in list(kept.items()):
            outputs = [resolve(net) for pin, net in cell["pins"].items()
                       if masters[cell["master"]]["pins"].get(pin) == "OUTPUT"]
            if all(loads[net] == 0 for net in outputs):
                del kept[name]
                changed = True
                for pin, net in cell["pins"].items():
                    if masters[cell["master"]]["pins"].get(pin) != "OUTPUT":
                        loads[resolve(net)] -= 1

    # ------------------------------------------------------ Placement --
    # Gates that share a net of the difference form one group, split at the
    # outputs of flip-flops, and each group is laid as one cluster round the
    # base pins that it meets. The largest group chooses first, and each of
    # its gates takes the nearest free spare of its master to the cluster's
    # centre, so that a group's own wires stay short and only the nets
    # between groups and to the base grow long.
    def is_output(cell, pin):
        return masters[cell["master"]]["pins"].get(pin) == "OUTPUT"

    def is_flop(cell):
        return re.match(r"sg13g2_s?df", cell["master"]) is not None

    parent = {name: name for name in kept}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    drivers_of = {}
    for name, cell in kept.items():
        for pin, net in cell["pins"].items():
            if is_output(cell, pin):
                drivers_of[resolve(net)] = name
    for name, cell in kept.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if is_output(cell, pin) or net in classes:
                continue
            driver = drivers_of.get(net)
            if driver is not None and not is_flop(kept[driver]):
                parent[find(name)] = find(driver)

    anchors = defaultdict(list)
    for name, cell in kept.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if net in base_net:
                driver = base.driver.get(base_net[net])
                if driver and driver[0] in components:
                    anchors[name].append(base.place(driver[0]))
            for inst, _ in out_pins.get(net, []):
                anchors[name].append(base.place(inst))

    groups = defaultdict(list)
    for name in kept:
        groups[find(name)].append(name)

    # A group with no base pin of its own sits where the groups it meets sit
    # The centre is the base pin nearest to all the others, so that a group
    # whose base pins lie in two distant clusters sits at one of them
    centre = {}
    for root, names in groups.items():
        points = [point for name in names for point in anchors[name]]
        if points:
            centre[root] = min(points, key=lambda point: sum(distance(point, other) for other in points))
    for _ in range(5):
        for root, names in groups.items():
            if root in centre:
                continue
            points = []
            for name in names:
                for pin, net in kept[name]["pins"].items():
                    for other in net_users(resolve(net), kept, resolve):
                        if find(other) in centre:
                            points.append(centre[find(other)])
            if points:
                centre[root] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Each gate aims at its group's centre, and per master the closest pair of
    # gate and spare is taken first, so that no group is starved by one that
    # chose before it
    chosen = {}
    aim = {}
    shortage = defaultdict(int)
    by_master = defaultdict(list)
    for root, names in groups.items():
        for name in names:
            if root in centre:
                aim[name] = centre[root]
                by_master[kept[name]["master"]].append(name)
            else:
                shortage[kept[name]["master"]] += 1
    # A gate that reads a net_near cut aims at that net's base driver, so
    # that the driver, sized for the base's loads, takes a short branch
    near_nets = {resolve(port) for port in near_ports}
    for name, cell in kept.items():
        if name not in aim:
            continue
        points = []
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if net in near_nets and not is_output(cell, pin):
                driver = base.driver.get(base_net[net])
                if driver and driver[0] in components:
                    points.append(base.place(driver[0]))
        if points:
            aim[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for master, names in sorted(by_master.items()):
        pairs = sorted((distance(base.place(spare), aim[name]), name, spare)
                       for name in names for spare in free.get(master, []))
        for _, name, spare in pairs:
            if name in chosen or spare not in free[master]:
                continue
            chosen[name] = spare
            free[master].remove(spare)
        for name in names:
            if name not in chosen:
                shortage[master] += 1
    worst_move = max((distance(base.place(chosen[name]), aim[name]) for name in chosen), default=0.0)

    # ------------------------------------------------ Clocks and resets --
    # Each flip-flop's clock and reset join the nearest leaf of their tree
    # that has room under the fanout limit, a clock leaf only where it drives
    # flip-flops alone
    leaf_loads = {}
    edits = []
    attach = []
    for name, cell in kept.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if net not in classes or name not in chosen:
                continue
            kind, pattern = classes[net]
            current = base.net_of.get((chosen[name], pin))
            if current and matches(current, pattern):
                continue
            candidates = [candidate for candidate in nets if matches(candidate, pattern)]
            if not candidates and args.trial:
                attach.append((chosen[name], pin, f"(no {kind} tree yet)", 0.0))
                continue
            if not candidates:
                sys.exit(f"no {kind} net matches {pattern}")
            here = base.place(chosen[name])

            def room(candidate):
                return leaf_loads.setdefault(candidate, len(base.sinks(candidate))) < args.fanout_limit

            def where(candidate):
                driver = base.driver.get(candidate)
                return base.place(driver[0]) if driver and driver[0] in components else (1e9, 1e9)

            def at_registers(candidate):
                # A clock leaf that also drives clock gates or tree buffers
                # sits higher in the tree, and a flop on it would be clocked
                # early by the delay of the levels below
                if kind != "clock":
                    return True
                sinks = base.sinks(candidate)
                return bool(sinks) and all(re.match(r"sg13g2_s?df", base.master(inst) or "") for inst, _ in sinks)

            usable = [candidate for candidate in candidates if room(candidate) and at_registers(candidate)]
            if not usable:
                sys.exit(f"no {kind} net of {pattern} has room for {name}")
            leaf = min(usable, key=lambda candidate: distance(where(candidate), here))
            leaf_loads[leaf] += 1
            attach.append((chosen[name], pin, leaf, distance(where(leaf), here)))

    # ----------------------------------------------------------- Nets --
    # Each difference net becomes a base net: an existing one for inputs,
    # a new one for gate outputs
    new_net = {}
    for name, cell in kept.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if masters[cell["master"]]["pins"].get(pin) == "OUTPUT" and net not in new_net:
                new_net[net] = f"{args.prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', net).strip('_')}"

    connections = []   # (spare, pin, base net)
    moved = []         # (base inst, pin, old net, new net)
    for name, cell in kept.items():
        if name not in chosen:
            continue
        for pin, net in cell["pins"].items():
            net = resolve(net)
            if net in classes:
                continue
            if net in base_net:
                connections.append((chosen[name], pin, base_net[net]))
            elif net in new_net:
                connections.append((chosen[name], pin, new_net[net]))
            else:
                sys.exit(f"difference net {net} at {name}/{pin} has no driver")
    for net, pins in out_pins.items():
        if not pins:
            continue
        if net in new_net:
            for inst, pin in pins:
                moved.append((inst, pin, base.net_of[(inst, pin)], new_net[net]))
        elif net in base_net:
            for inst, pin in pins:
                moved.append((inst, pin, base.net_of[(inst, pin)], base_net[net]))
        else:
            sys.exit(f"difference output {net} is driven by nothing kept")

    # ------------------------------------------------ Long wires --
    # A new net whose driver lies further than the repeat length from a load
    # takes repeaters from the spares on the straight way, nearest first.
    spare_at = {spare: base.place(spare) for names in free.values() for spare in names}
    place_of = {}
    for spare, pin, net in connections:
        place_of[spare] = base.place(spare)
    net_pins = defaultdict(list)
    for spare, pin, net in connections:
        net_pins[net].append((spare, pin))
    for inst, pin, old, net in moved:
        net_pins[net].append((inst, pin))
    drivers = {}
    for name, cell in kept.items():
        if name in chosen:
            for pin, net in cell["pins"].items():
                net = resolve(net)
                if net in new_net and masters[cell["master"]]["pins"].get(pin) == "OUTPUT":
                    drivers[new_net[net]] = (chosen[name], pin)
    repeats = []

    # A base net whose sinks would pass the fanout limit takes all its new
    # loads, and as many of its own as it must, through the free spare buffer
    # nearest its driver. A new branch on
    # a flip-flop's output loads a weak driver that was sized for the base's
    # loads alone: a branch longer than the tap reach, and shorter than the
    # reach, is taken through the free spare buffer nearest the flip-flop, if
    # it stands at most half as far from it as the branch's nearest load.
    # Nets over the fanout limit choose first, then the longest branches,
    # and the small buffer wins unless the strong one is 50 um nearer, since
    # it loads the driver less.
    moved_off = defaultdict(set)
    for inst, pin, old, net in moved:
        moved_off[old].add((inst, pin))
    tapped = []
    for net, pins in net_pins.items():
        if net in drivers or net not in nets or not base.driver.get(net) or base.driver[net][0] not in components:
            continue
        source = base.place(base.driver[net][0])
        staying = sorted(set(base.sinks(net)) - moved_off[net])
        if len(staying) + len(pins) > args.fanout_limit:
            # The buffer is a load of its own, so where the base's sinks
            # already fill the limit, the buffer takes some of them too: scan
            # inputs first, whose shift paths have time to spare, then the
            # farthest from the driver
            extra = max(0, len(staying) + 1 - args.fanout_limit)
            staying.sort(key=lambda item: (item[1] != "SCD", -distance(base.place(item[0]), source), item))
            tapped.append((1, 0.0, net, source, list(pins) + staying[:extra], None))
            continue
        if not re.match(r"sg13g2_s?df", base.master(base.driver[net][0]) or ""):
            continue
        branch = [p for p in pins if distance(base.place(p[0]), source) > args.tap_reach]
        if branch and all(distance(base.place(p[0]), source) <= args.reach for p in branch):
            nearest_load = min(distance(base.place(inst), source) for inst, _ in branch)
            tapped.append((0, max(distance(base.place(inst), source) for inst, _ in branch), net, source, branch,
                           0.5 * nearest_load))
    tap_misses = 0
    for _, _, net, source, taps, limit in sorted(tapped, key=lambda item: (-item[0], -item[1], item[2])):
        pool = [spare for master in args.repeaters for spare in free.get(master, [])
                if distance(spare_at[spare], source) <= (args.reach if limit is None else limit)]
        if not pool:
            if limit is None:
                shortage["repeater"] += 1
                print(f"eco_map: no spare buffer within {args.reach:.0f} um of the driver of {net}, "
                      f"whose fanout passes {args.fanout_limit}")
            else:
                tap_misses += 1
            continue
        best = min(pool, key=lambda spare: distance(spare_at[spare], source) +
                   (50.0 if components[spare]["master"] == args.repeaters[0] else 0.0))
        free[components[best]["master"]].remove(best)
        target = (sum(base.place(i)[0] for i, _ in taps) / len(taps), sum(base.place(i)[1] for i, _ in taps) / len(taps))
        repeats.append((net, [best], taps, distance(source, target)))
    isolated = {net for net, _, _, _ in repeats}

    for net, pins in list(net_pins.items()):
        if net in isolated:
            continue
        if net in drivers:
            source = base.place(drivers[net][0])
        elif net in nets and base.driver.get(net) and base.driver[net][0] in components:
            source = base.place(base.driver[net][0])
        else:
            continue
        added = [(inst, pin) for inst, pin in pins if drivers.get(net) != (inst, pin)]
        far = [(inst, pin) for inst, pin in added if distance(base.place(inst), source) > args.reach]
        if not far:
            continue
        # The first repeater stands by the driver, which is a small cell, and
        # the others every repeat length on the way to the far loads' centre
        target = (sum(base.place(i)[0] for i, _ in far) / len(far), sum(base.place(i)[1] for i, _ in far) / len(far))
        length = distance(source, target)
        points = [source] + [(source[0] + share * (target[0] - source[0]), source[1] + share * (target[1] - source[1]))
                             for share in [step * args.repeat_length / length
                                           for step in range(1, int(length // args.repeat_length) + 1)]
                             if share < 0.95]
        chain = []
        for index, point in enumerate(points):
            limit = args.reach * (1.0 if index == 0 else 1.25)
            pool = [spare for master in args.repeaters for spare in free.get(master, [])
                    if distance(spare_at[spare], point) <= limit]
            if not pool and index > 0:
                # No island near this point: the stretch runs on to the next
                continue
            if not pool:
                shortage["repeater"] += 1
                print(f"eco_map: no repeater within {limit:.0f} um of the driver of {net}")
                break
            # The stronger repeater wins unless the weaker one is 100 um nearer
            best = min(pool, key=lambda spare: distance(spare_at[spare], point) +
                       100.0 * args.repeaters.index(components[spare]["master"]))
            free[components[best]["master"]].remove(best)
            chain.append(best)
        if not chain:
            continue
        repeats.append((net, chain, far, length))

    # ----------------------------------------------------------- Report --
    used = defaultdict(int)
    for spare in chosen.values():
        used[components[spare]["master"]] += 1
    for _, chain, _, _ in repeats:
        for spare in chain:
            used[components[spare]["master"]] += 1
    with open(args.report, "w") as report:
        report.write(f"difference: {len(cells)} gates synthesized, {len(kept)} kept after dead logic went\n")
        report.write(f"base pins moved: {len(moved)}; clock and reset pins joined to leaves: {len(attach)}\n")
        report.write(f"farthest gate from its aim: {worst_move:.0f} um\n\n")
        report.write(f"{'master':22s} {'spares':>6s} {'used':>5s} {'short':>5s}\n")
        for master in sorted(set(spare_count) | set(used) | set(shortage)):
            report.write(f"{master:22s} {spare_count.get(master, 0):6d} {used.get(master, 0):5d} {shortage.get(master, 0):5d}\n")
        report.write(f"flip-flop branches left without a buffer, none near enough: {tap_misses}\n")
        report.write("\nrepeated wires\n")
        for net, chain, far, length in repeats:
            report.write(f"  {net}: {length:.0f} um to {len(far)} loads, through {' '.join(chain)}\n")
        report.write("\nclock and reset pins\n")
        for spare, pin, leaf, reach in attach:
            report.write(f"  {spare}/{pin} -> {leaf} ({reach:.0f} um from its driver)\n")
        report.write("\ngates\n")
        for name in sorted(chosen):
            x, y = base.place(chosen[name])
            off = distance((x, y), aim[name])
            report.write(f"  {chosen[name]:28s} {kept[name]['master']:22s} ({x:7.1f}, {y:6.1f}) {off:5.0f} um off, for {name}\n")
        report.write("\nmoved pins\n")
        for inst, pin, old, net in moved:
            report.write(f"  {inst}/{pin}: {old} -> {net}\n")
    if sum(shortage.values()):
        print(f"eco_map: spares short: {dict(shortage)}")
    print(f"eco_map: {len(kept)} gates on spares, {len(moved)} base pins moved, "
          f"{sum(len(c) for _, c, _, _ in repeats)} repeaters on {len(repeats)} wires; see {args.report}")
    if args.trial:
        return 1 if sum(shortage.values()) else 0
    if sum(shortage.values()):
        return 1

    # ------------------------------------------------------------ Edits --
    with open(args.edits, "w") as script:
        script.write("# Generated by flow/common/eco_map.py from the difference netlist and the cut table\n")
        for net in sorted(set(new_net.values())):
            script.write(f"eco_net {{{net}}}\n")
        for spare, pin, net in connections:
            script.write(f"eco_connect {{{spare}}} {pin} {{{net}}}\n")
        for spare, pin, leaf, _ in attach:
            script.write(f"eco_connect {{{spare}}} {pin} {{{leaf}}}\n")
        for inst, pin, old, net in moved:
            script.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for net, chain, far, _ in repeats:
            previous = net
            for index, spare in enumerate(chain):
                output = f"{net}_repeat_{index + 1}"
                script.write(f"eco_net {{{output}}}\n")
                script.write(f"eco_connect {{{spare}}} A {{{previous}}}\n")
                script.write(f"eco_connect {{{spare}}} X {{{output}}}\n")
                previous = output
            for inst, pin in far:
                script.write(f"eco_connect {{{inst}}} {pin} {{{previous}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
