#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_spef_join.py : one flat SPEF of the top and its partition copies
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Net:
    def __init__(self, ref, total):
        self.ref = ref
        self.total = float(total)
        self.conn = []
        self.caps = []
        self.res = []


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = []
        section = "header"
        net = None
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = Net(words[1], words[2])
                    self.nets.append(net)
                    section = "net"
                elif key == "*CONN":
                    section = "conn"
                elif key == "*CAP":
                    section = "caps"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    net = None
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key in UNITS:
                        self.units[key] = " ".join(words[1:])
                elif section == "names":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append(line.rstrip("\n"))
                elif section == "conn":
                    net.conn.append(words)
                elif section == "caps":
                    net.caps.append(words)
                elif section == "res":
                    net.res.append(words)
                else:
                    raise SystemExit(f"{path}: unexpected line '{line.strip()}'")

    def name(self, ref):
        return self.names.get(ref, ref)

    def header_value(self, key):
        for line in self.header:
            if line.startswith(key + " "):
                return line.split(None, 1)[1].strip('"')
        raise SystemExit(f"{self.path}: no {key} line")


def last_node(net):
    """Highest inner node number of a net."""
    ids = [int(node.rsplit(":", 1)[1]) for words in net.caps + net.res for node in words[1:-1]
           if node.startswith(net.ref + ":")]
    return max(ids, default=0)


def plain(name):
    """SPEF name without its escapes, as the timer prints it."""
    return re.sub(r"\\(.)", r"\1", name)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdh][\w]+|[.(){},;]")


def instance_nets(netlists, master, instances):
    """Net of each bit of each instance's ports, from written netlists."""
    text = "\n".join(Path(netlist).read_text() for netlist in netlists)
    module = re.search(rf"^\s*module\s+{master}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise SystemExit(f"no module {master} in {' '.join(netlists)}")
    widths = {}
    for msb, lsb, port in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                     module.group(1), re.M):
        widths[port] = (int(msb), int(lsb)) if msb else None
    nets = {}
    for instance in instances:
        found = re.search(rf"^\s*{master}\s+{instance}\s*\((.*?)\);", text, re.M | re.S)
        if not found:
            raise SystemExit(f"no instance {instance} of {master} in {' '.join(netlists)}")
        tokens = [token.rstrip() for token in TOKEN.findall(found.group(1))]
        at = 0
        while at < len(tokens):
            if tokens[at] != ".":
                at += 1
                continue
            port = tokens[at + 1]
            close = tokens.index(")", at)
            bits = [token.lstrip("\\") for token in tokens[at + 3:close] if token not in "{},"]
            if widths.get(port) is None:
                if bits:
                    nets[(instance, port)] = bits[0]
            else:
                msb, lsb = widths[port]
                step = -1 if msb >= lsb else 1
                for index, bit in enumerate(bits):
                    nets[(instance, f"{port}[{msb + step * index}]")] = bit
            at = close
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, type=Path)
    parser.add_argument("--block", nargs=2, action="append", required=True, metavar=("INSTANCE", "SPEF"))
    parser.add_argument("--master", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--pins", required=True, type=Path)
    args = parser.parse_args()

    top = Spef(args.top)
    blocks = {}
    views = {}
    for instance, path in args.block:
        if path not in views:
            views[path] = Spef(path)
        blocks[instance] = views[path]
    for instance, block in blocks.items():
        for key in UNITS:
            if block.units.get(key) != top.units.get(key):
                raise SystemExit(f"{block.path}: {key} {block.units.get(key)} differs from "
                                 f"{top.units.get(key)} in {top.path}")

    # Instance references of the top
    instance_of = {}
    for ref, name in top.names.items():
        if plain(name) in blocks:
            instance_of[ref] = plain(name)
    missing = set(blocks) - set(instance_of.values())
    if missing:
        raise SystemExit(f"{args.top}: no instance {' '.join(sorted(missing))}")

    # Port nets of each block view
    port_nets = {}
    for block in views.values():
        nets = {}
        for net in block.nets:
            ports = [words[1] for words in net.conn if words[0] == "*P"]
            if len(ports) > 1:
                raise SystemExit(f"{block.path}: net {block.name(net.ref)} joins ports {' '.join(ports)}")
            if ports:
                nets[ports[0]] = net
        port_nets[block.path] = nets

    # Name map, the top's own followed by each copy's with the instance prefix
    last = max(int(ref[1:]) for ref in top.names)
    new_ref = {}
    names = [f"{ref} {name}" for ref, name in top.names.items()]
    for instance, block in blocks.items():
        for ref, name in block.names.items():
            last += 1
            new_ref[(instance, ref)] = f"*{last}"
            names.append(f"*{last} {instance}{block.units['*DIVIDER']}{name}")

    # Partition pins of each top net, which become inner nodes of that net
    junction = {}
    joined = {}
    next_id = {}
    for net in top.nets:
        next_id[net.ref] = last_node(net) + 1
        for words in net.conn:
            if words[0] != "*I":
                continue
            owner, pin = words[1].rsplit(":", 1)
            if owner not in instance_of:
                continue
            instance = instance_of[owner]
            block = blocks[instance]
            inner = port_nets[block.path].get(pin)
            if inner is None:
                raise SystemExit(f"{block.path}: no net at port {pin} of {instance}")
            node = f"{net.ref}:{next_id[net.ref]}"
            next_id[net.ref] += 1
            junction[words[1]] = node
            junction[(instance, pin)] = node
            joined.setdefault(net.ref, []).append((instance, inner))

    # Inner node ids of each joined copy net follow the top net's own
    offset = {}
    for ref, members in joined.items():
        for instance, inner in members:
            offset[(instance, inner.ref)] = (ref, next_id[ref])
            next_id[ref] += last_node(inner) + 1

    # A port without wires at the top joins the top net that the netlist
    # gives it, or else keeps its own net
    top_ref = {plain(name): ref for ref, name in top.names.items()}
    wired = {net.ref for net in top.nets}
    connected = instance_nets(args.netlists, args.master, blocks)
    extra = {}
    for instance, block in blocks.items():
        for pin, inner in port_nets[block.path].items():
            if (instance, pin) in junction:
                continue
            ref = top_ref.get(connected.get((instance, plain(pin))))
            if ref is None:
                junction[(instance, pin)] = f"{new_ref[(instance, inner.ref)]}:{last_node(inner) + 1}"
                continue
            if ref in wired:
                raise SystemExit(f"{args.top}: net {top.name(ref)} at {instance}/{pin} has no partition pin")
            next_id.setdefault(ref, 1)
            junction[(instance, pin)] = f"{ref}:{next_id[ref]}"
            offset[(instance, inner.ref)] = (ref, next_id[ref] + 1)
            next_id[ref] += last_node(inner) + 2
            extra.setdefault(ref, []).append((instance, inner))

    def top_node(node):
        return junction.get(node, node)

    def block_node(instance, node):
        if ":" not in node:
            return junction[(instance, node)]
        owner, tail = node.rsplit(":", 1)
        if tail.isdigit() and (instance, owner) in offset:
            ref, first = offset[(instance, owner)]
            return f"{ref}:{first + int(tail)}"
        return f"{new_ref[(instance, owner)]}:{tail}"

    # Output
    merged = {(instance, inner.ref) for members in list(joined.values()) + list(extra.values())
              for instance, inner in members}
    pin_lines = []
    with open(args.output, "w") as out:
        for line in top.header:
            out.write(line + "\n")
        out.write("\n*NAME_MAP\n")
        out.write("\n".join(names) + "\n")
        out.write("\n*PORTS\n")
        out.write("\n".join(top.ports) + "\n")

        def write_net(ref, total, conn, caps, res):
            out.write(f"\n*D_NET {ref} {total:g}\n*CONN\n")
            out.write("".join(" ".join(words) + "\n" for words in conn))
            out.write("*CAP\n")
            out.write("".join(f"{index} " + " ".join(words) + "\n" for index, words in enumerate(caps, 1)))
            out.write("*RES\n")
            out.write("".join(f"{index} " + " ".join(words) + "\n" for index, words in enumerate(res, 1)))
            out.write("*END\n")

        def block_words(instance, words):
            return [block_node(instance, node) for node in words[1:-1]] + [words[-1]]

        def block_conn(instance, net, boundary):
            conn = []
            for words in net.conn:
                if words[0] == "*P":
                    continue
                owner, pin = words[1].rsplit(":", 1)
                conn.append([words[0], f"{new_ref[(instance, owner)]}:{pin}"] + words[2:])
                if boundary:
                    pin_lines.append(f"PIN\t{instance}/{plain(blocks[instance].name(owner))}/{pin}\t"
                                     f"{instance}/{plain(boundary)}")
            return conn

        def add_copies(members, conn, caps, res):
            total = 0.0
            for instance, inner in members:
                port = [words[1] for words in inner.conn if words[0] == "*P"][0]
                conn += block_conn(instance, inner, port)
                caps += [block_words(instance, words) for words in inner.caps]
                res += [block_words(instance, words) for words in inner.res]
                total += inner.total
            return total

        for net in top.nets:
            conn = [words for words in net.conn if top_node(words[1]) == words[1]]
            caps = [[top_node(node) for node in words[1:-1]] + [words[-1]] for words in net.caps]
            res = [[top_node(node) for node in words[1:-1]] + [words[-1]] for words in net.res]
            total = net.total + add_copies(joined.get(net.ref, []), conn, caps, res)
            write_net(net.ref, total, conn, caps, res)

        for ref, members in extra.items():
            conn, caps, res = [], [], []
            total = add_copies(members, conn, caps, res)
            write_net(ref, total, conn, caps, res)

        for instance, block in blocks.items():
            for net in block.nets:
                if (instance, net.ref) in merged:
                    continue
                ports = [words[1] for words in net.conn if words[0] == "*P"]
                write_net(new_ref[(instance, net.ref)], net.total,
                          block_conn(instance, net, ports[0] if ports else None),
                          [block_words(instance, words) for words in net.caps],
                          [block_words(instance, words) for words in net.res])

    sources = [f"SOURCE\t{plain(top.header_value('*DESIGN'))}\t{args.top}"]
    sources += [f"SOURCE\t{instance}\t{path}" for instance, path in args.block]
    args.pins.write_text("\n".join(sources + pin_lines) + "\n")
    print(f"joined {args.top} and {len(blocks)} copies into {args.output}: {len(top.nets)} top nets, "
          f"{sum(len(members) for members in joined.values())} partition pins joined, "
          f"{sum(len(members) for members in extra.values())} open at the top, "
          f"{len(pin_lines)} pins on partition ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
