#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_ports.py : turn output ports of a flat netlist into wires
# -----------------------------------------------------------------------------
"""Usage: drop_ports.py IN.v OUT.v PORT [PORT ...]

The named ports leave the module header and become wires of the same range,
so that their drivers stay in the netlist but are no longer compared.
"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    if not ports:
        sys.exit(__doc__)
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
