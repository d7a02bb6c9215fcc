#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sim_bad_netlists.py : faulty copies of a routed netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks", "sim"))

import control_cones  # noqa: E402
import netlist  # noqa: E402
import scan_chains  # noqa: E402

CASES = {
    "part_swap":     "scan data of the 100th flop of chain 0 and of chain 1 exchanged",
    "part_held":     "reset pin of the 400th flop of chain 1 tied low",
    "part_lockup":   "lockup latch gated by the clock of the flop that it feeds",
    "top_held":      "reset pin of the 300th flop of chain 3 tied low",
    "part_capture":  "scan enable of a capture register in chain 0 tied low",
    "top_apb":       "scan enable of an APB register in chain 0 tied low",
    "part_no_reset": "reset pins of the held registers behind cnt_crc_valid tied high",
    "top_no_reset":  "reset pins of the lane_valid output registers tied high",
}

TIE_CELLS = {"low": ("sg13g2_tielo", "L_LO"), "high": ("sg13g2_tiehi", "L_HI")}

CLOCK_BUFFERS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_")

# Inputs that the shift constraints hold constant
SHIFT_HELD_INPUTS = {
    "dlp_part": re.compile(r"hit\["),
    "dlp_top":  re.compile(r"(hit|paddr|pwdata)\[|(psel|penable|pwrite)$"),
}


# =============================================================================
# Text edits
# =============================================================================

def token(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_span(text, instance):
    match = re.search(rf"\b{re.escape(instance.master)}\s+{re.escape(token(instance.name))}\s*\(", text)
    if match is None:
        raise netlist.NetlistError(f"instance {instance.name} not found in the text")
    return match.start(), text.index(";", match.end()) + 1


def reconnect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    replacement = f".{pin}({token(net)})"
    body, count = re.subn(rf"\.{pin}\(\s*[^)]*\)", lambda match: replacement, text[start:end])
    if count != 1:
        raise netlist.NetlistError(f"{instance.name} has no pin {pin}")
    return text[:start] + body + text[end:]


def add_tie(text, level, value):
    master, pin = TIE_CELLS[value]
    net = f"case_tie_{value}"
    declaration = re.search(r"^\s*wire\b", text, re.M)
    text = text[:declaration.start()] + f"\n wire {net};" + text[declaration.start():]
    end = text.rindex("endmodule")
    return text[:end] + f" {master} case_tie_{value}_cell (.{pin}({net}));\n" + text[end:], net


# =============================================================================
# Cases
# =============================================================================

def chain_flop(module, modules, chain, position):
    errors = []
    traced = scan_chains.trace_chain(module, modules, f"scan_out[{chain}]", {}, errors)
    if errors or len(traced.flops) <= position:
        raise netlist.NetlistError(f"chain {chain} of {module.name} has no flop {position}")
    return module.instances[traced.flops[position]]


def fed_flop(module, modules, chain, ports):
    """The middle one of a chain's flops whose D pin is reached from ports."""
    errors = []
    traced = scan_chains.trace_chain(module, modules, f"scan_out[{chain}]", {}, errors)
    fed = []
    for name in traced.flops:
        instance = module.instances[name]
        found = control_cones.registers_behind(module, modules, [instance.nets["D"]])
        if any(kind == "port" and ports.match(path) for kind, path in found):
            fed.append(instance)
    if errors or not fed:
        raise netlist.NetlistError(f"chain {chain} of {module.name} has no flop fed from {ports.pattern}")
    return fed[len(fed) // 2]


def registers_behind(module, modules, port, depth):
    found = control_cones.registers_behind(module, modules, module.bits(port))
    registers = {path[0] for kind, path in found if kind == "register"}
    if depth > 1:
        inputs = [net for name in registers for pin, net in module.instances[name].nets.items()
                  if pin in control_cones.REGISTER_INPUTS]
        found = control_cones.registers_behind(module, modules, inputs)
        registers |= {path[0] for kind, path in found if kind == "register"}
    return [module.instances[name] for name in sorted(registers)]


def free_clock(module, net):
    """True when net comes from a port through buffers alone, with no gate."""
    while True:
        driver = module.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "port":
            return True
        instance = module.instances[driver[0]]
        if not CLOCK_BUFFERS.match(instance.master):
            return False
        net = instance.nets["A"]


def held_registers(module, modules, port):
    """Registers in the data cone of port, at any depth, that sit on the free
    clock and feed their own D pin. Without a reset they keep an unknown value
    for as long as nothing loads them."""
    registers = set()
    stack = module.bits(port)
    while stack:
        found = control_cones.registers_behind(module, modules, stack)
        stack = []
        for kind, path in found:
            if kind == "register" and path[0] not in registers:
                registers.add(path[0])
                stack.append(module.instances[path[0]].nets["D"])
    held = []
    for name in sorted(registers):
        instance = module.instances[name]
        if "RESET_B" not in instance.nets or not free_clock(module, instance.nets["CLK"]):
            continue
        feedback = control_cones.registers_behind(module, modules, [instance.nets["D"]])
        if ("register", (name, "Q")) in feedback:
            held.append(instance)
    if not held:
        raise netlist.NetlistError(f"no register behind {port} holds through feedback on a free clock")
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks it instantiates")
    args = parser.parse_args()

    modules = netlist.load([args.netlist] + args.blocks, args.models)
    level = "dlp_top" if args.case.startswith("top_") else "dlp_part"
    module = modules[level]
    with open(args.netlist) as handle:
        text = handle.read()

    if args.case == "part_swap":
        first = chain_flop(module, modules, 0, 99)
        second = chain_flop(module, modules, 1, 99)
        first_net, second_net = first.nets["SCD"], second.nets["SCD"]
        text = reconnect(text, first, "SCD", second_net)
        text = reconnect(text, second, "SCD", first_net)
        changed = [first, second]
    elif args.case == "part_lockup":
        latch = next(instance for instance in module.instances.values()
                     if scan_chains.LOCKUPS.match(instance.master))
        target = module.instances[module.loads[latch.nets["Q"]][0][0]]
        text = reconnect(text, latch, "GATE_N", target.nets["CLK"])
        changed = [latch]
    elif args.case in ("part_held", "top_held"):
        chain, position = (1, 399) if args.case == "part_held" else (3, 299)
        flop = chain_flop(module, modules, chain, position)
        text, net = add_tie(text, level, "low")
        text = reconnect(text, flop, "RESET_B", net)
        changed = [flop]
    elif args.case in ("part_capture", "top_apb"):
        flop = fed_flop(module, modules, 0, SHIFT_HELD_INPUTS[level])
        text, net = add_tie(text, level, "low")
        text = reconnect(text, flop, "SCE", net)
        changed = [flop]
    else:
        if args.case == "part_no_reset":
            changed = held_registers(module, modules, "cnt_crc_valid")
        else:
            changed = registers_behind(module, modules, "lane_valid", 1)
        text, net = add_tie(text, level, "high")
        for register in changed:
            text = reconnect(text, register, "RESET_B", net)

    with open(args.output, "w") as handle:
        handle.write(f"// {args.case}: {CASES[args.case]}, written by tests/cases/sim_bad_netlists.py\n")
        handle.write(text)
    print(f"{args.case}: {CASES[args.case]} ({len(changed)} instances, first {changed[0].name})")


if __name__ == "__main__":
    main()
