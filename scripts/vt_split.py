#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_split.py
# Figures of the threshold report
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import defaultdict

# Standby budget of the hub
RVT_SHARE_MIN = 30.0

# Setup slack at SS under which a path counts as critical, in ps
CRITICAL_BAND = 125.0
SLACK_BANDS = (125.0, 250.0, 500.0)

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MACRO = re.compile(r"^fakeram_")

DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign)\b")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTIONS = re.compile(r"^\s*(\.\s*\w+\s*\([^()]*\)\s*(,\s*\.\s*\w+\s*\([^()]*\)\s*)*)?$", re.S)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+\s.*)?$", re.S)

CELLS_HEADER = ["instance", "master", "leakage_w", "slack_ps", "clock", "start", "end"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_text(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def blank_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(text):
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    line = 1
    for piece in text.split(";"):
        stripped = piece.strip()
        start = line + piece[: len(piece) - len(piece.lstrip())].count("\n")
        line += piece.count("\n")
        if stripped:
            yield start, stripped


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        closed = 0
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if len(size) != 1:
                raise ParseError(f"{path}: MACRO {name} has {len(size)} SIZE lines")
            sizes[name] = float(size[0][0]) * float(size[0][1])
            closed += 1
        if closed != len(re.findall(r"^MACRO\s+\S+\s*$", text, re.M)):
            raise ParseError(f"{path}: a MACRO has no matching END")
    if not sizes:
        raise ParseError("no MACRO in the LEF files")
    return sizes


def read_netlist(path):
    text = blank_comments(read_text(path))
    modules = 0
    instances = []
    for line, statement in statements(text):
        if statement.startswith("module ") or statement == "endmodule":
            modules += statement.startswith("module ")
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if match and CONNECTIONS.match(match.group(3)):
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
            continue
        raise ParseError(f"{path} line {line}: unparsed statement '{statement[:60]}'")
    if modules != 1:
        raise ParseError(f"{path}: {modules} modules, expected one flat module")
    return instances


def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    first = text[: section.start(2)].count("\n") + 1
    instances = []
    for line, statement in statements(section.group(2)):
        match = COMPONENT.match(statement)
        if match is None:
            raise ParseError(f"{path} line {first + line - 1}: unparsed component '{statement[:60]}'")
        instances.append((match.group(1), match.group(2)))
    if len(instances) != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS {section.group(1)} declared, {len(instances)} read")
    return instances


def read_table(path, header):
    rows = []
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != header:
        raise ParseError(f"{path} line 1: header is not {' '.join(header)}")
    for number, text in enumerate(lines[1:], start=2):
        fields = text.split("\t")
        if len(fields) != len(header):
            raise ParseError(f"{path} line {number}: {len(fields)} fields, expected {len(header)}")
        rows.append((number, fields))
    return rows


def number(path, line, text, dash=False):
    if dash and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{path} line {line}: '{text}' is not a number") from None


def read_cells(path):
    cells = []
    for line, (name, master, leakage, slack, clock, start, end) in read_table(path, CELLS_HEADER):
        if clock not in ("0", "1"):
            raise ParseError(f"{path} line {line}: clock flag '{clock}'")
        cells.append({
            "name": name, "master": master, "leakage": number(path, line, leakage),
            "slack": number(path, line, slack, dash=True), "clock": clock == "1",
            "start": None if start == "-" else start, "end": None if end == "-" else end,
        })
    return cells


def read_power(path):
    cells = []
    for line, fields in read_table(path, POWER_HEADER):
        values = [number(path, line, text) for text in fields[2:]]
        cells.append({"name": fields[0], "master": fields[1], "leakage": values[2]})
    return cells


# ----------------------------------------------------------------------------
# Classes of a cell
# ----------------------------------------------------------------------------

def kind_of(master, sizes):
    if MACRO.match(master):
        return "macro"
    match = THRESHOLD.search(master)
    if match is None:
        raise ParseError(f"master {master} is neither a kit cell nor a macro")
    vt = NAMES[match.group(1)]
    if vt in ("RVT", "LVT") and master not in sizes:
        raise ParseError(f"master {master} has no SIZE in the LEF files")
    return ("physical " if PHYSICAL.match(master) else "") + vt


def unit_of(name, units):
    head = name.split("/")[0]
    if "." in head:
        return head.split(".")[0]
    clone = re.match(r"^clone_\d+_(.+)$", head)
    if clone:
        for unit in sorted(units, key=len, reverse=True):
            if clone.group(1).startswith(unit + "_"):
                return unit
    return None


def is_port(point):
    return point is not None and "/" not in point


# Clock cells go first, then the padding and ties that the repair adds, then
# timed logic by where its worst path runs.
def path_class(cell):
    master = cell["master"]
    if master.startswith("ICG"):
        return "clock gates"
    if cell["clock"]:
        return "clock buffers and inverters"
    if cell["name"].startswith("hold"):
        return "hold padding"
    if master.startswith("TIE"):
        return "tie cells"
    if cell["slack"] is None or cell["start"] is None:
        return "untimed in functional mode"
    critical = cell["slack"] < CRITICAL_BAND
    if is_port(cell["start"]) or is_port(cell["end"]):
        return "port paths, critical" if critical else "port paths, other"
    return "register paths, critical" if critical else "register paths, other"


KIND_ORDER = ["Registers", "Clock gates", "Buffers", "Inverters", "Other"]


def master_kind(master):
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "Registers"
    if master.startswith("ICG"):
        return "Clock gates"
    if master.startswith(("BUF", "HB")):
        return "Buffers"
    if master.startswith("INV"):
        return "Inverters"
    return "Other"


CLASS_ORDER = ["register paths, critical", "register paths, other", "port paths, critical", "port paths, other",
               "clock gates", "clock buffers and inverters", "hold padding", "tie cells",
               "untimed in functional mode"]


# Clock gate copies carry the flattened name of the gate they copy. An
# unnamed cell belongs to the register, gate or macro that ends its worst
# path, or to the one that starts it when the path ends at an output port.
def cell_unit(cell, units):
    unit = unit_of(cell["name"], units)
    if unit:
        return unit
    for point in (cell["end"], cell["start"]):
        if point is not None and not is_port(point):
            unit = unit_of(point, units)
            if unit:
                return unit
    if is_port(cell["end"]) or is_port(cell["start"]):
        return "ports only"
    return "none"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, header, rows, out):
    rows = [[f"{item:,}" if isinstance(item, int) else item for item in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title, file=out)
    print("", file=out)
    print(rule, file=out)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        cells = [str(item).ljust(width) if index == 0 else str(item).rjust(width)
                 for index, (item, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip(), file=out)
    print(rule, file=out)
    print("", file=out)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def slack_text(value):
    return "-" if value is None else f"{value:,.1f}"


def labelled(values, option):
    pairs = []
    for value in values:
        label, sep, path = value.partition("=")
        if not sep or not label or not path:
            raise ParseError(f"{option} wants LABEL=PATH, not '{value}'")
        pairs.append((label, path))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Figures of the threshold report")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, for SIZE")
    parser.add_argument("--netlist", action="append", required=True, help="LABEL=netlist.v")
    parser.add_argument("--def", dest="layouts", action="append", default=[], help="LABEL=layout.def")
    parser.add_argument("--cells", action="append", required=True, help="CORNER=vt_cells.tcl report")
    parser.add_argument("--power", action="append", default=[], help="CORNER=sign-off instances.tsv")
    parser.add_argument("--paths", default="SS", help="corner of the cells report that gives path classes")
    parser.add_argument("--run", default="the build in build/", help="run that the figures come from")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    args = parser.parse_args()

    failures = []
    try:
        netlists = labelled(args.netlist, "--netlist")
        layouts = labelled(args.layouts, "--def")
        reports = labelled(args.cells, "--cells")
        powers = labelled(args.power, "--power")
        for _, path in netlists + layouts + reports + powers:
            if not os.path.isfile(path):
                raise ParseError(f"missing {path}")
        sizes = read_lef_sizes(args.lef)
        sources = [(label, path, read_netlist(path)) for label, path in netlists]
        sources += [(label, path, read_def(path)) for label, path in layouts]
        corners = {corner: read_cells(path) for corner, path in reports}
        signoff = {corner: read_power(path) for corner, path in powers}
        if args.paths not in corners:
            raise ParseError(f"no cells report for the path corner {args.paths}")
        timed = corners[args.paths]
        sources.append((f"routed database ({args.paths} session)", dict(reports)[args.paths],
                        [(cell["name"], cell["master"]) for cell in timed]))
        kinds = {master: kind_of(master, sizes)
                 for _, _, instances in sources for _, master in instances}
        for cells in list(corners.values()) + list(signoff.values()):
            for cell in cells:
                if cell["master"] not in kinds:
                    kinds[cell["master"]] = kind_of(cell["master"], sizes)
    except ParseError as error:
        print(f"FAIL  {error}")
        return 1

    out = open(args.out + ".part", "w")
    print(f".. Generated by scripts/vt_split.py from {args.run}.", file=out)
    print("", file=out)

    # SLVT and SRAM-threshold cells
    rows = []
    for label, path, instances in sources:
        count = defaultdict(int)
        for _, master in instances:
            count[kinds[master].replace("physical ", "")] += 1
        standard = sum(value for key, value in count.items() if key != "macro")
        rows.append([label, standard, count["SLVT"], count["SRAM"]])
        if count["SLVT"] or count["SRAM"]:
            failures.append(f"{label}: {count['SLVT']} SLVT and {count['SRAM']} SRAM-threshold instances")
    table("SLVT and SRAM-threshold instances, counting fill, taps and decaps:",
          ["Source", "Standard cells", "SLVT", "SRAM threshold"], rows, out)

    # Shares of logic cells
    by_count = []
    by_area = []
    for label, path, instances in sources:
        count = defaultdict(int)
        area = defaultdict(float)
        for _, master in instances:
            kind = kinds[master]
            if kind in ("RVT", "LVT", "SLVT", "SRAM"):
                count[kind] += 1
                area[kind] += sizes.get(master, 0.0)
        logic = sum(count.values())
        logic_area = sum(area.values())
        if logic == 0:
            failures.append(f"{label}: no logic cell")
            continue
        share = 100.0 * count["RVT"] / logic
        verdict = "met" if share >= RVT_SHARE_MIN else "missed"
        if share < RVT_SHARE_MIN:
            failures.append(f"{label}: RVT share {share:.1f}% is under {RVT_SHARE_MIN:.0f}%")
        by_count.append([label, logic, count["RVT"], count["LVT"], percent(count["RVT"], logic),
                         percent(count["LVT"], logic), verdict])
        by_area.append([label, f"{logic_area:,.1f}", f"{area['RVT']:,.1f}", f"{area['LVT']:,.1f}",
                        percent(area["RVT"], logic_area), percent(area["LVT"], logic_area)])
    table(f"Logic cells by instance, against the {RVT_SHARE_MIN:.0f}% RVT floor:",
          ["Source", "Logic cells", "RVT", "LVT", "RVT %", "LVT %", "Floor"], by_count, out)
    table("Logic cell area in um2, from the LEF SIZE of each master:",
          ["Source", "Logic area", "RVT area", "LVT area", "RVT %", "LVT %"], by_area, out)

    rows = []
    for label, path, instances in sources:
        count = defaultdict(int)
        for _, master in instances:
            if kinds[master] == "LVT":
                count[master_kind(master)] += 1
        rows.append([label] + [count[kind] for kind in KIND_ORDER] + [sum(count.values())])
    table("LVT logic cells by kind:", ["Source"] + KIND_ORDER + ["LVT"], rows, out)

    # LVT cells of the routed database by path class and unit
    units = {cell["name"].split(".")[0] for cell in timed if "." in cell["name"]}
    lvt = [cell for cell in timed if kinds[cell["master"]] == "LVT"]
    lvt_area = sum(sizes[cell["master"]] for cell in lvt)
    classes = defaultdict(list)
    for cell in lvt:
        classes[path_class(cell)].append(cell)
    macros = {cell["name"] for cell in timed if kinds[cell["master"]] == "macro"}

    def via_macro(cell):
        return any(point is not None and point.split("/")[0] in macros for point in (cell["start"], cell["end"]))

    rows = []
    for name in CLASS_ORDER + ["all LVT logic"]:
        members = lvt if name == "all LVT logic" else classes.get(name, [])
        slacks = [cell["slack"] for cell in members if cell["slack"] is not None]
        area = sum(sizes[cell["master"]] for cell in members)
        leakage = sum(cell["leakage"] for cell in members)
        rows.append([name, len(members), percent(len(members), len(lvt)), f"{area:,.1f}", f"{1e6 * leakage:,.1f}",
                     sum(1 for cell in members if via_macro(cell)), slack_text(min(slacks) if slacks else None)])
    table(f"LVT cells of the routed database by path class, critical below {CRITICAL_BAND:.0f} ps setup slack "
          f"at {args.paths}:",
          ["Path class", "Cells", "Share %", "Area um2", f"Leakage {args.paths} uW", "Via a macro",
           "Worst slack ps"], rows, out)

    by_unit = defaultdict(list)
    for cell in lvt:
        by_unit[cell_unit(cell, units)].append(cell)
    rows = []
    for unit in sorted(by_unit, key=lambda key: (-len(by_unit[key]), key)):
        members = by_unit[unit]
        slacks = [cell["slack"] for cell in members if cell["slack"] is not None]
        gates = sum(1 for cell in members if master_kind(cell["master"]) == "Clock gates")
        flops = sum(1 for cell in members if master_kind(cell["master"]) == "Registers")
        critical = sum(1 for cell in members if path_class(cell).endswith("critical"))
        rows.append([unit, len(members), gates, flops, len(members) - gates - flops, critical,
                     slack_text(min(slacks) if slacks else None)])
    table("LVT cells of the routed database by unit (own name, else the end of the worst path):",
          ["Unit", "Cells", "Clock gates", "Registers", "Other", "Critical", "Worst slack ps"], rows, out)

    # Setup slack of all logic cells
    edges = (float("-inf"),) + SLACK_BANDS + (float("inf"),)
    rows = []
    for low, high in zip(edges, edges[1:]):
        label = (f"below {high:.0f}" if low == float("-inf") else
                 f"{low:.0f} and above" if high == float("inf") else f"{low:.0f} to {high:.0f}")
        count = defaultdict(int)
        for cell in timed:
            kind = kinds[cell["master"]]
            if kind in ("RVT", "LVT") and cell["slack"] is not None and low <= cell["slack"] < high:
                count[kind] += 1
        rows.append([label, count["RVT"], count["LVT"], percent(count["LVT"], count["RVT"] + count["LVT"])])
    count = defaultdict(int)
    for cell in timed:
        if kinds[cell["master"]] in ("RVT", "LVT") and cell["slack"] is None:
            count[kinds[cell["master"]]] += 1
    rows.append(["untimed", count["RVT"], count["LVT"], percent(count["LVT"], count["RVT"] + count["LVT"])])
    table(f"Logic cells of the routed database by worst setup slack through the cell at {args.paths}, in ps:",
          ["Slack ps", "RVT", "LVT", "LVT %"], rows, out)

    # Leakage by threshold
    columns = [(f"{corner} sign-off", signoff[corner]) for corner in signoff]
    columns += [(f"{corner} own", corners[corner]) for corner in corners]
    sums = []
    for _, cells in columns:
        count = defaultdict(int)
        leakage = defaultdict(float)
        for cell in cells:
            kind = kinds[cell["master"]]
            group = "physical" if kind.startswith("physical") else kind
            count[group] += 1
            leakage[group] += cell["leakage"]
        sums.append((count, leakage))
    header = ["Cells"]
    for label, _ in columns:
        header += [f"{label} cells", f"{label} uW"]
    rows = []
    for group, label in (("RVT", "RVT logic"), ("LVT", "LVT logic"), ("physical", "fill, taps, decaps"),
                         ("macro", "SRAM macros")):
        row = [label]
        for count, leakage in sums:
            row += [count[group], f"{1e6 * leakage[group]:,.1f}"]
        rows.append(row)
    row = ["total"]
    for count, leakage in sums:
        row += [sum(count.values()), f"{1e6 * sum(leakage.values()):,.1f}"]
    rows.append(row)
    table("Leakage by threshold, in uW:", header, rows, out)

    rows = []
    for (label, _), (count, leakage) in zip(columns, sums):
        rvt = leakage["RVT"] / count["RVT"] if count["RVT"] else 0.0
        lvt_mean = leakage["LVT"] / count["LVT"] if count["LVT"] else 0.0
        rows.append([label, f"{1e9 * rvt:.3f}", f"{1e9 * lvt_mean:.3f}", f"{lvt_mean / rvt:.1f}" if rvt else "-",
                     percent(leakage["LVT"], leakage["RVT"] + leakage["LVT"])])
    table("Mean leakage of one logic cell in nW, and the LVT part of the logic leakage:",
          ["Source", "RVT nW", "LVT nW", "LVT to RVT", "LVT part %"], rows, out)

    out.close()
    os.replace(args.out + ".part", args.out)
    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"PASS  no SLVT, RVT share at least {RVT_SHARE_MIN:.0f}% in every source, tables in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
