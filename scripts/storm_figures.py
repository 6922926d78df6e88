#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# storm_figures.py
# Judges logs of the grade's snoop storm run against the grade's goals
# ----------------------------------------------------------------------------
"""Read the goals of the bench figures from the grade's sign-off
configuration and judge each log of the snoop storm run against them.

A log passes when its last verdict line is BENCH PASS, it has no failed
check, and it gives each goal's figure once, within the goal. A missing
log, verdict or figure, a figure given twice or a line that starts FIGURE
but cannot be read fails the log. Exit 0 only when every log passes."""

import argparse
import re
import sys
import tomllib

FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")


def goals_of(config):
    """Goals on bench figures, as {figure: (min or None, max or None)}."""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    goals = {}
    for goal in data.get("goal", []):
        name = goal.get("figure", "")
        if not name.startswith("bench_"):
            continue
        goals[name[len("bench_"):]] = (goal.get("min"), goal.get("max"))
    if not goals:
        raise SystemExit(f"storm_figures: no bench goals in {config}")
    return goals


def judge(path, goals):
    """Return (passed, lines to print) for one log."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return False, [f"{path}: FAIL cannot read: {error}"]
    out = []
    passed = True
    figures = {}
    verdict = None
    failed_checks = 0
    for line in lines:
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                out.append(f"{path}: FAIL unread line: {line}")
                passed = False
                continue
            name, value = match.group(1), int(match.group(2))
            if name in figures:
                out.append(f"{path}: FAIL figure {name} given twice")
                passed = False
            figures[name] = value
        elif line.startswith("CHECK FAILED"):
            failed_checks += 1
            out.append(f"{path}: {line}")
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
    if verdict is None:
        out.append(f"{path}: FAIL no bench verdict")
        passed = False
    elif not verdict.startswith("BENCH PASS"):
        out.append(f"{path}: FAIL verdict: {verdict}")
        passed = False
    if failed_checks:
        out.append(f"{path}: FAIL {failed_checks} failed checks")
        passed = False
    for name, (least, most) in sorted(goals.items()):
        if name not in figures:
            out.append(f"{path}: FAIL figure {name} missing")
            passed = False
            continue
        value = figures[name]
        bad = (least is not None and value < least) or (most is not None and value > most)
        bound = f"min {least}" if least is not None else f"max {most}"
        out.append(f"{path}: {'FAIL' if bad else 'pass'} {name} {value} ({bound})")
        passed = passed and not bad
    return passed, out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default="signoff/dap_1g.toml")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    goals = goals_of(args.config)
    every = True
    for path in args.logs:
        passed, out = judge(path, goals)
        print("\n".join(out))
        print(f"{path}: {'PASS' if passed else 'FAIL'}")
        every = every and passed
    print(f"storm_figures: {'PASS' if every else 'FAIL'} ({len(args.logs)} logs)")
    return 0 if every else 1


if __name__ == "__main__":
    sys.exit(main())
