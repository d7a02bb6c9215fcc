#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# control_cones.py : registers behind a netlist's control outputs
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import netlist

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp|sighold)|RM_IHPSG13_")
MACROS     = re.compile(r"RM_IHPSG13_")
TIES       = re.compile(r"sg13g2_tie")

# Functional inputs of a register, which the reset run must leave known
REGISTER_INPUTS = {"D", "RESET_B", "SET_B"}


def registers_behind(module, modules, nets):
    """Registers, macros, block pins and ports that reach nets through logic."""
    found = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net is None or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = module.drivers.get(net)
        if driver is None:
            raise netlist.NetlistError(f"{module.name}: net {net} has no driver")
        if driver[0] == "port":
            found.add(("port", driver[1]))
            continue
        instance = module.instances[driver[0]]
        if instance.master in modules:
            found.add(("block", (instance.name, driver[1])))
        elif MACROS.match(instance.master):
            found.add(("macro", (instance.name, driver[1])))
        elif SEQUENTIAL.match(instance.master):
            found.add(("register", (instance.name, driver[1])))
        elif not TIES.match(instance.master):
            stack.extend(net for pin, net in instance.nets.items() if pin != driver[1])
    return found


def reference(name, pin):
    """Hierarchical name in the bench for an instance pin."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return f"dut.{name}.{pin}"
    return f"dut.\\{name} .{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--control", nargs="+", required=True, help="control output ports")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.load(args.netlist, args.models)
        module = modules[args.top]
        errors = []
        rows = []
        checked = {}
        for port in args.control:
            if port not in module.direction or module.direction[port] != "output":
                errors.append(f"{args.top} has no output {port}")
                continue
            bits = module.bits(port)
            first = registers_behind(module, modules, bits)
            inputs = []
            for kind, path in first:
                if kind == "register":
                    instance = module.instances[path[0]]
                    inputs += [net for pin, net in instance.nets.items() if pin in REGISTER_INPUTS]
            second = registers_behind(module, modules, inputs) - first
            for kind, path in first | second:
                if kind in ("register", "block"):
                    checked.setdefault(path, port)
            count = lambda items, kind: sum(1 for item in items if item[0] == kind)
            rows.append((port, len(bits), count(first, "register") + count(first, "block"),
                         count(second, "register") + count(second, "block"),
                         count(first | second, "macro"), count(first | second, "port")))
    except (OSError, KeyError, netlist.NetlistError) as error:
        netlist.fail(str(error))

    with open(args.report, "w") as report:
        report.write(f"{'port':<14}{'bits':>6}{'output_regs':>13}{'feeding_regs':>14}{'macro_pins':>12}{'inputs':>8}\n")
        for row in rows:
            report.write(f"{row[0]:<14}{row[1]:>6}{row[2]:>13}{row[3]:>14}{row[4]:>12}{row[5]:>8}\n")
        report.write(f"\n{'registers_checked':<22}{len(checked)}\n")

    # Function for the harness: names and count of unknown registers
    with open(args.include, "w") as include:
        include.write(f"// Written by checks/sim/control_cones.py from {' '.join(args.netlist)}\n")
        include.write("function automatic int unknown_registers();\n")
        include.write("  int count = 0;\n")
        for (name, pin), port in sorted(checked.items()):
            label = f"{name}.{pin}".replace("\\", "\\\\").replace('"', '\\"')
            include.write(f"  if ($isunknown({reference(name, pin)})) begin\n")
            include.write(f"    $display(\"  register {label} (behind {port}) is unknown\");\n")
            include.write("    count++;\n")
            include.write("  end\n")
        include.write("  return count;\n")
        include.write("endfunction\n")
        include.write(f"localparam int CHECKED_REGISTERS = {len(checked)};\n")

    with open(args.report) as report:
        sys.stdout.write(report.read())
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
