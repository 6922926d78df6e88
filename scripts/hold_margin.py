#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py
# Hold slack lost from global routes to extraction
# ----------------------------------------------------------------------------
"""Usage: hold_margin.py ROUTED EXTRACTED [NEAR_PS]

Both files come from hold_slacks.tcl on one netlist. Endpoints whose slack
on the global routes lies within NEAR_PS (30 ps) are the ones that repair
holds at its margin, and their loss to extraction sets the margin."""

import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# hold slack"):
            sys.exit(f"hold_margin: FAIL {path} is not a hold slack list")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_margin: FAIL {path}:{number} unparsed: {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"hold_margin: FAIL {path} holds no endpoint")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))
    return ordered[index]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    routed = read_slacks(sys.argv[1])
    extracted = read_slacks(sys.argv[2])
    near = float(sys.argv[3]) if len(sys.argv) == 4 else 30.0

    missing = sorted(set(routed) ^ set(extracted))
    if missing:
        sys.exit(f"hold_margin: FAIL {len(missing)} endpoints in one list only, first {missing[0]}")

    losses = [routed[name] - extracted[name] for name in routed if routed[name] <= near]
    if not losses:
        sys.exit(f"hold_margin: FAIL no endpoint within {near} ps on the global routes")

    print(f"endpoints                 {len(routed)}")
    print(f"within {near:.0f} ps when routed  {len(losses)}")
    print(f"worst routed slack        {min(routed.values()):.1f} ps")
    print(f"worst extracted slack     {min(extracted.values()):.1f} ps")
    print(f"loss mean                 {sum(losses) / len(losses):.1f} ps")
    print(f"loss 99th percentile      {percentile(losses, 0.99):.1f} ps")
    print(f"loss 99.9th percentile    {percentile(losses, 0.999):.1f} ps")
    print(f"loss worst                {max(losses):.1f} ps")
    print(f"gain worst                {-min(losses):.1f} ps")


if __name__ == "__main__":
    main()
