#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_report.py
# Threshold mix of a netlist or DEF
# ----------------------------------------------------------------------------
import re
import sys

# Standby budget of the hub
RVT_SHARE_MIN = 30.0

# Physical cells that hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def cells_of_verilog(text):
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "reg", "assign", "logic"):
            continue
        yield cell


def cells_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        yield match.group(1)


def main():
    if len(sys.argv) != 2:
        print("usage: vt_report.py NETLIST.v|LAYOUT.def")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
        cells = list(cells_of_def(text) if path.endswith(".def") else cells_of_verilog(text))
    except (OSError, ValueError) as error:
        print(f"FAIL  {path}: {error}")
        return 1

    counts = {name: 0 for name in NAMES.values()}
    other = {}
    physical = 0
    for cell in cells:
        if PHYSICAL.match(cell):
            physical += 1
            continue
        match = THRESHOLD.search(cell)
        if match:
            counts[NAMES[match.group(1)]] += 1
        else:
            other[cell] = other.get(cell, 0) + 1

    logic = sum(counts.values())
    if logic == 0:
        print(f"FAIL  {path}: no standard cell found")
        return 1
    share = 100.0 * counts["RVT"] / logic

    print(f"Threshold mix of {path}")
    print(f"{'Threshold':<12}{'Instances':>10}{'Share':>9}")
    for name, count in counts.items():
        print(f"{name:<12}{count:>10}{100.0 * count / logic:>8.1f}%")
    print(f"{'Logic':<12}{logic:>10}")
    print(f"{'Physical':<12}{physical:>10}")
    for cell, count in sorted(other.items()):
        print(f"{cell:<24}{count:>6}  (macro or other)")

    failures = []
    if counts["SLVT"]:
        failures.append(f"{counts['SLVT']} SLVT instances")
    if counts["SRAM"]:
        failures.append(f"{counts['SRAM']} SRAM-threshold instances")
    if share < RVT_SHARE_MIN:
        failures.append(f"RVT share {share:.1f}% is under {RVT_SHARE_MIN:.0f}%")
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  RVT {share:.1f}%, no SLVT")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
