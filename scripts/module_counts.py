#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# module_counts.py
# Cell count of each unit in a hierarchical netlist
# ----------------------------------------------------------------------------

import collections
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def modules_of(text):
    found = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.S | re.M):
        cells = re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(",
                           match.group(0), re.M)
        found[match.group(1)] = [cell for cell in cells if cell not in KEYWORDS]
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: module_counts.py NETLIST.v TOP")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            modules = modules_of(handle.read())
    except OSError as error:
        print(f"module_counts: {error}")
        return 1
    top = sys.argv[2]
    if top not in modules:
        print(f"module_counts: no module {top}")
        return 1

    totals = {}

    def total(name):
        if name not in totals:
            totals[name] = sum(total(cell) if cell in modules else 1 for cell in modules[name])
        return totals[name]

    # Copies of one unit built for other parameters share its name.
    units = collections.Counter()
    for cell in modules[top]:
        if cell in modules:
            units[re.sub(r"(\$\d+|__[0-9a-f]+)$", "", cell)] += total(cell)
        else:
            units[f"{top} (top level)"] += 1

    print(f"{'Unit':<32}{'Cells':>8}")
    for unit, count in units.most_common():
        print(f"{unit:<32}{count:>8}")
    print(f"{'Total':<32}{sum(units.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
