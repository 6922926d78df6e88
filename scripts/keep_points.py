#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# keep_points.py
# Copy of RTL with the ECO points kept
# ----------------------------------------------------------------------------
"""Copies RTL sources and marks each point's wire with a keep attribute.

A point is written as INSTANCE.WIRE. Its wire must be declared exactly once,
as 'logic WIRE;', over all the sources, so that synthesis keeps a net of
that name for the patch to find.
"""
import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--points", required=True, help="file of the points, one a line")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    try:
        with open(arguments.points) as handle:
            points = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        texts = {}
        for path in arguments.sources:
            with open(path) as handle:
                texts[path] = handle.read()
    except OSError as error:
        print(f"keep_points: FAIL {error}")
        return 1
    if not points:
        print("keep_points: FAIL no point is named")
        return 1

    for point in points:
        wire = point.rsplit(".", 1)[-1]
        pattern = re.compile(rf"^(\s*)logic(\s+{re.escape(wire)}\s*;)", re.M)
        found = [(path, len(pattern.findall(text))) for path, text in texts.items()]
        total = sum(count for _, count in found)
        if total != 1:
            print(f"keep_points: FAIL {wire} is declared {total} times")
            return 1
        for path, count in found:
            if count:
                texts[path] = pattern.sub(r"\1(* keep *) logic\2", texts[path])

    os.makedirs(arguments.out, exist_ok=True)
    for path, text in texts.items():
        with open(os.path.join(arguments.out, os.path.basename(path)), "w") as out:
            out.write(text)
    print(f"keep_points: {len(points)} points kept in {len(texts)} files in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
