#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_ports.py
# Copy of a flat netlist without some output ports
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: strip_ports.py NETLIST.v PORT OUTPUT.v")
        return 2
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        print(f"strip_ports: no module header in {source}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        print(f"strip_ports: {port} is not a port of {source}")
        return 1
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port's nets stay, as wires that nothing reads.
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        print(f"strip_ports: no output declaration of {port}")
        return 1

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
