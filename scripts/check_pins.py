#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pins.py
# Abstract pins held to a reference abstract
# ----------------------------------------------------------------------------
import sys

from check_lef import Unparsed, read_lef


def describe(shapes):
    return ", ".join(f"{layer} {x1 / 1000:.3f} {y1 / 1000:.3f} {x2 / 1000:.3f} {y2 / 1000:.3f}"
                     for layer, x1, y1, x2, y2 in sorted(shapes)) or "none"


def compare(lef_path, reference_path, macro):
    size, pins, _ = read_lef(lef_path, macro)
    reference_size, reference, _ = read_lef(reference_path, macro)
    faults = []
    if size != reference_size:
        faults.append(f"size {size} nm, reference {reference_size} nm")
    for name, pin in reference.items():
        if name not in pins:
            faults.append(f"{name}: in the reference only")
            continue
        other = pins[name]
        for field in ("direction", "use"):
            if other[field] != pin[field]:
                faults.append(f"{name}: {field} {other[field]}, reference {pin[field]}")
        if other["shapes"] != pin["shapes"]:
            faults.append(f"{name}: shape {describe(other['shapes'])}, reference {describe(pin['shapes'])}")
    for name in pins:
        if name not in reference:
            faults.append(f"{name}: in the abstract only")
    order = [name for name in pins if name in reference]
    reference_order = [name for name in reference if name in pins]
    if order != reference_order:
        first = next(index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b)
        faults.append(f"pin order differs from position {first} ({order[first]}, reference {reference_order[first]})")
    return len(reference), faults


def main():
    if len(sys.argv) != 4:
        print("usage: check_pins.py ABSTRACT.lef REFERENCE.lef MACRO")
        return 2
    lef_path, reference_path, macro = sys.argv[1:]
    try:
        count, faults = compare(lef_path, reference_path, macro)
    except (OSError, Unparsed) as error:
        print(f"FAIL  {error}")
        return 1
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  {len(faults)} differences from {reference_path}")
        return 1
    print(f"pass  {count} pins of {lef_path} equal those of {reference_path} in name, direction, use, shape and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
