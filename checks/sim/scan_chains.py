#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : scan chains traced through a routed netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import netlist

# =============================================================================
# Cells
# =============================================================================

PASS_CELLS   = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS    = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES  = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOPS   = re.compile(r"sg13g2_sdfrbpq_\d+$")
LOCKUPS      = re.compile(r"sg13g2_dllrq_\d+$")
TIE_LOW      = re.compile(r"sg13g2_tielo$")

# One step back from an output pin to the input that carries the scan data
STEP_BACK = [
    (PASS_CELLS, "X", "A"),
    (INVERTERS, "Y", "A"),
    (SCAN_FLOPS, "Q", "SCD"),
    (LOCKUPS, "Q", "D"),
]


def step_back(instance, pin):
    for pattern, output, data in STEP_BACK:
        if pattern.match(instance.master) and pin == output:
            return pattern, instance.nets.get(data)
    return None, None


def source_port(module, net):
    """The port bit behind a net through buffers and inverter pairs, or None."""
    inverted = False
    for _ in range(256):
        driver = module.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return None if inverted else driver[1]
        instance = module.instances[driver[0]]
        if INVERTERS.match(instance.master):
            inverted = not inverted
        elif not PASS_CELLS.match(instance.master):
            return None
        net = instance.nets.get("A")
    return None


def clock_root(module, net):
    """The net that starts a clock tree, through buffers and inverters, and
    whether the tree inverts it. Clock gates are open in shift, so they pass
    the clock like a buffer."""
    inverted = False
    for _ in range(256):
        driver = module.drivers.get(net)
        if driver is None or driver[0] == "port":
            return net, inverted
        instance = module.instances[driver[0]]
        if CLOCK_GATES.match(instance.master):
            net = instance.nets.get("CLK")
            continue
        if INVERTERS.match(instance.master):
            inverted = not inverted
        elif not PASS_CELLS.match(instance.master):
            return net, inverted
        net = instance.nets.get("A")
    return net, inverted


def tied_low(module, net):
    driver = module.drivers.get(net)
    return driver is not None and driver[0] != "port" and TIE_LOW.match(module.instances[driver[0]].master)


# =============================================================================
# Chains
# =============================================================================

class Chain:
    def __init__(self, scan_out):
        self.scan_out = scan_out
        self.scan_in = None
        self.flops = []
        self.lockups = 0
        self.inversions = 0
        self.blocks = []
        self.length = 0


def trace_chain(module, modules, scan_out, block_chains, errors):
    chain = Chain(scan_out)
    net = scan_out
    seen = set()
    latch = None
    while True:
        if net is None:
            errors.append(f"{module.name} {scan_out}: chain ends on an unconnected pin")
            return chain
        if net in seen:
            errors.append(f"{module.name} {scan_out}: chain loops at net {net}")
            return chain
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            errors.append(f"{module.name} {scan_out}: net {net} has no driver")
            return chain
        if driver[0] == "port":
            if not driver[1].startswith("scan_in["):
                errors.append(f"{module.name} {scan_out}: chain starts at port {driver[1]}, not at a scan input")
            chain.scan_in = driver[1]
            break
        instance = module.instances[driver[0]]
        if instance.master in modules:
            inner = block_chains[instance.master].get(driver[1])
            if inner is None or inner.scan_in is None:
                errors.append(f"{module.name} {scan_out}: {instance.name}.{driver[1]} is not a chain output")
                return chain
            chain.blocks.append((instance.name, driver[1], inner.length))
            chain.length += inner.length
            chain.lockups += inner.lockups
            chain.inversions += inner.inversions
            net = instance.nets.get(inner.scan_in)
            continue
        kind, net = step_back(instance, driver[1])
        if kind is None:
            errors.append(f"{module.name} {scan_out}: chain broken at {instance.master} {instance.name}.{driver[1]}")
            return chain
        # A lockup latch must be open while its launching flop's clock is low
        if kind is SCAN_FLOPS:
            if latch is not None and \
               clock_root(module, latch.nets.get("GATE_N")) != clock_root(module, instance.nets.get("CLK")):
                errors.append(f"{module.name} {scan_out}: lockup latch {latch.name} is not gated by the clock "
                              f"of {instance.name}")
            latch = None
            chain.flops.append(instance.name)
            chain.length += 1
            enable = source_port(module, instance.nets.get("SCE"))
            if enable != "scan_en":
                errors.append(f"{module.name} {scan_out}: {instance.name} takes its scan enable from {enable or 'logic'}")
        elif kind is LOCKUPS:
            chain.lockups += 1
            latch = instance
        elif kind is INVERTERS:
            chain.inversions += 1
    chain.flops.reverse()
    chain.blocks.reverse()
    return chain


def trace_module(module, modules, block_chains, errors):
    chains = {}
    for bit, direction in module.port_bits():
        if direction == "output" and bit.startswith("scan_out["):
            chains[bit] = trace_chain(module, modules, bit, block_chains, errors)
    for scan_out, chain in chains.items():
        expected = scan_out.replace("scan_out", "scan_in")
        if chain.scan_in is not None and chain.scan_in != expected:
            errors.append(f"{module.name} {scan_out}: fed from {chain.scan_in}, expected {expected}")
        if chain.inversions % 2:
            errors.append(f"{module.name} {scan_out}: chain inverts the data")
        for name, pin, _ in chain.blocks:
            enable = source_port(module, module.instances[name].nets.get("scan_en"))
            if enable != "scan_en":
                errors.append(f"{module.name} {name}.scan_en is driven from {enable or 'logic'}")

    # Every scan flop in one chain, or left out with its enable tied low
    members = {}
    for chain in chains.values():
        for flop in chain.flops:
            if flop in members:
                errors.append(f"{module.name}: {flop} sits in {members[flop]} and {chain.scan_out}")
            members[flop] = chain.scan_out
    excluded = 0
    for instance in module.instances.values():
        if SCAN_FLOPS.match(instance.master) and instance.name not in members:
            if tied_low(module, instance.nets.get("SCE")):
                excluded += 1
            else:
                errors.append(f"{module.name}: {instance.name} is in no chain and its scan enable is not tied low")
    return chains, excluded


# =============================================================================
# Flow report
# =============================================================================

def read_flow_report(path):
    rows = []
    totals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if fields[0].isdigit() and len(fields) == 5:
                rows.append({"chain": int(fields[0]), "flops": int(fields[1]), "lockups": int(fields[2]),
                             "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
            elif len(fields) == 2 and fields[1].isdigit():
                totals[fields[0]] = int(fields[1])
            else:
                raise netlist.NetlistError(f"{path}: unparsed line: {line.rstrip()}")
    return rows, totals


def compare(level, chains, excluded, report_path, errors):
    rows, totals = read_flow_report(report_path)
    own = [chains[bit] for bit in sorted(chains, key=lambda bit: int(bit[9:-1])) if not chains[bit].blocks]
    if len(rows) != len(own):
        errors.append(f"{level}: flow report lists {len(rows)} chains, the netlist has {len(own)} of this level")
    for row, chain in zip(rows, own):
        traced = {"flops": len(chain.flops), "lockups": chain.lockups,
                  "first": chain.flops[0] if chain.flops else "-", "last": chain.flops[-1] if chain.flops else "-"}
        for key, value in traced.items():
            if row[key] != value:
                errors.append(f"{level} chain {row['chain']} ({chain.scan_out}): {key} {value} traced, "
                              f"{row[key]} in the flow report")
    expected = {"scan_flops": sum(len(chain.flops) for chain in own),
                "lockup_latches": sum(chain.lockups for chain in own),
                "excluded_flops": excluded}
    for key, value in expected.items():
        if key not in totals:
            errors.append(f"{level}: flow report has no {key} line")
        elif totals[key] != value:
            errors.append(f"{level}: {key} {value} traced, {totals[key]} in the flow report")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-report", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--report", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.load(args.netlist, args.models)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))
    if args.top not in modules:
        netlist.fail(f"no module {args.top} in {' '.join(args.netlist)}")

    # Blocks first, so that the top can add their chain lengths
    errors = []
    block_chains = {}
    excluded = {}
    order = [name for name in modules if name != args.top] + [args.top]
    for name in order:
        block_chains[name], excluded[name] = trace_module(modules[name], modules, block_chains, errors)

    for item in args.flow_report:
        name, path = item.split("=", 1)
        if name not in block_chains:
            errors.append(f"flow report for {name}, which is not in the netlists")
            continue
        try:
            compare(name, block_chains[name], excluded[name], path, errors)
        except (OSError, netlist.NetlistError) as error:
            errors.append(str(error))

    chains = [block_chains[args.top][bit] for bit in sorted(block_chains[args.top], key=lambda bit: int(bit[9:-1]))]
    if not chains:
        errors.append(f"{args.top} has no scan_out port")

    # Report and bench header
    with open(args.report, "w") as report:
        report.write(f"{'scan_out':<14}{'scan_in':<14}{'length':>8}{'lockups':>9}  through\n")
        for chain in chains:
            through = ", ".join(f"{name}.{pin} ({length})" for name, pin, length in chain.blocks) or "-"
            report.write(f"{chain.scan_out:<14}{str(chain.scan_in):<14}{chain.length:>8}{chain.lockups:>9}  {through}\n")
        report.write(f"\n{'chains':<22}{len(chains)}\n")
        report.write(f"{'scan_flops':<22}{sum(chain.length for chain in chains)}\n")
        report.write(f"{'longest_chain':<22}{max((chain.length for chain in chains), default=0)}\n")
        report.write(f"{'excluded_flops':<22}{sum(excluded.values())}\n")
    with open(args.header, "w") as header:
        header.write(f"// Written by checks/sim/scan_chains.py from {' '.join(args.netlist)}\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        lengths = ", ".join(str(chain.length) for chain in chains)
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print(f"PASS {len(chains)} chains traced in {args.top}")


if __name__ == "__main__":
    main()
