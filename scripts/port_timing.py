# ----------------------------------------------------------------------------
# port_timing.py
# Port timing table of the block's Liberty views
# ----------------------------------------------------------------------------

import re
import sys

# Interfaces in the order of the specification's port table, each a pattern
# of whole port names
GROUPS = [
    ("Root-port request", r"rp_req_valid|rp_req_hdr\[\d+\]"),
    ("Root-port ready, reject", r"rp_req_ready|rp_rej_valid|rp_rej_data\[\d+\]"),
    ("Fabric credit, completion", r"fab_req_credit|fab_cpl_valid|fab_cpl_data\[\d+\]"),
    ("Fabric request", r"fab_req_valid|fab_req_(hdr|domain|tid)\[\d+\]"),
    ("Snoop request", r"snp_req_valid|snp_req_data\[\d+\]"),
    ("Snoop ready, response", r"snp_req_ready|snp_rsp_valid|snp_rsp_data\[\d+\]"),
    ("Ring in", r"ring_in_valid|ring_in_data\[\d+\]"),
    ("Ring out", r"ring_out_valid|ring_out_data\[\d+\]"),
    ("Scan in, chains 0 to 7", r"scan_in\[[0-7]\]"),
    ("Scan out, chains 0 to 7", r"scan_out\[[0-7]\]"),
    ("Scan in, chain 8", r"scan_in\[8\]"),
    ("Scan out, chain 8", r"scan_out\[8\]"),
]

# Tables are read at one point: 20 ps at the clock and data pins, which
# is about what a BUFx2 gives, and the 4 fF load of the constraints outside.
CLOCK_SLEW = 20.0
DATA_SLEW = 20.0
LOAD = 4.0


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Unparsed(f"Liberty text at {position}")
            return
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if comment is not None or (mark is None and string is None and word is None):
            continue
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        else:
            yield word


# A group is (kind, arguments, attributes, groups); attributes keep their
# values as lists of strings.
def parse(text):
    stream = list(tokens(text))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(stream):
                raise Unparsed(f"group {kind} has no end")
            word = stream[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = word
            position += 1
            mark = stream[position]
            if mark == ":":
                value = stream[position + 1]
                position += 2
                if stream[position] == ";":
                    position += 1
                attributes[name] = [value]
            elif mark == "(":
                position += 1
                values = []
                while stream[position] != ")":
                    if stream[position] != ",":
                        values.append(stream[position])
                    position += 1
                position += 1
                if position < len(stream) and stream[position] == "{":
                    position += 1
                    children.append(group(name, values))
                else:
                    if position < len(stream) and stream[position] == ";":
                        position += 1
                    attributes.setdefault(name, []).extend(values)
            else:
                raise Unparsed(f"{name} {mark} in {kind}")

    if stream[0] != "library" or stream[1] != "(":
        raise Unparsed("no library group")
    name = stream[2]
    position = 5
    return group("library", [name])


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace(",", " ").split()]


class Table:
    def __init__(self, template, group):
        kind, arguments, attributes, _ = group
        self.axes = []
        for index in (1, 2):
            variable = template["variables"].get(index)
            values = attributes.get(f"index_{index}") or template["indices"].get(index)
            if variable:
                self.axes.append((variable, numbers(values[0])))
        rows = [numbers(row) for row in attributes["values"]]
        self.values = rows

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        first = point[self.axes[0][0]]
        if len(self.axes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.axes[0][1], row, first)
        second = point[self.axes[1][0]]
        column = [interpolate(self.axes[1][1], row, second) for row in self.values]
        return interpolate(self.axes[0][1], column, first)


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if at <= index[low + 1] or low == len(index) - 2:
            break
    x0, x1 = index[low], index[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (at - x0) / (x1 - x0)


def read_library(path):
    library = parse(open(path).read())
    _, _, attributes, groups = library
    if attributes.get("time_unit", ["1ps"])[0] != "1ps":
        raise Unparsed(f"{path}: time unit {attributes['time_unit'][0]}")
    templates = {}
    for kind, arguments, values, _ in groups:
        if kind == "lu_table_template":
            variables = {index: values[f"variable_{index}"][0] for index in (1, 2) if f"variable_{index}" in values}
            indices = {index: values[f"index_{index}"] for index in (1, 2) if f"index_{index}" in values}
            templates[arguments[0]] = {"variables": variables, "indices": indices}
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1:
        raise Unparsed(f"{path}: {len(cells)} cells")
    pins = {}
    for kind, arguments, values, children in cells[0][3]:
        if kind == "pin":
            pins[arguments[0]] = (values, children)
        elif kind == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = (child[2], child[3])
    return templates, pins


# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

SCALAR = {"variables": {}, "indices": {}}

POINT = {
    "related_pin_transition": CLOCK_SLEW,
    "constrained_pin_transition": DATA_SLEW,
    "input_net_transition": CLOCK_SLEW,
    "total_output_net_capacitance": LOAD,
}


# The load index of an output counts the block's own wire, which the view
# gives as the port's capacitance, so the 4 fF outside is added to it.
def arcs(templates, pin):
    attributes, children = pin
    point = dict(POINT)
    point["total_output_net_capacitance"] = LOAD + float(attributes.get("capacitance", ["0"])[0])
    for kind, _, values, tables in children:
        if kind != "timing":
            continue
        kind_of = values.get("timing_type", ["combinational"])[0]
        early = "sdf_cond" in values
        related = values.get("related_pin", [""])[0]
        for table_kind, arguments, table_values, _ in tables:
            if table_kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                template = SCALAR if arguments[0] == "scalar" else templates[arguments[0]]
                table = Table(template, (table_kind, arguments, table_values, []))
                yield kind_of, early, related, table.at(point)


def figures(path):
    templates, pins = read_library(path)
    result = {}
    for label, pattern in GROUPS:
        names = [name for name in pins if re.fullmatch(pattern, name)]
        if not names:
            raise Unparsed(f"{path}: no pin of {label}")
        setup, hold, late, early = [], [], [], []
        clocks = set()
        for name in names:
            for kind, is_early, related, value in arcs(templates, pins[name]):
                clocks.add(related)
                if kind == "setup_rising":
                    setup.append(value)
                elif kind == "hold_rising":
                    hold.append(value)
                elif kind == "rising_edge":
                    (early if is_early else late).append(value)
        result[label] = {
            "clocks": clocks,
            "setup": max(setup) if setup else None,
            "hold": max(hold) if hold else None,
            "late": max(late) if late else None,
            "early": min(early) if early else None,
        }
    insertion = {}
    for clock in ("clk", "ring_clk"):
        low, high = [], []
        for kind, _, _, value in arcs(templates, pins[clock]):
            if kind == "min_clock_tree_path":
                low.append(value)
            elif kind == "max_clock_tree_path":
                high.append(value)
        if not low or not high:
            raise Unparsed(f"{path}: no clock tree arcs on {clock}")
        insertion[clock] = (min(low), max(high))
    return result, insertion


# ----------------------------------------------------------------------------
# Budgets from the written constraints
# ----------------------------------------------------------------------------

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) .*-max .*\[get_ports \{([^}]+)\}\]\s*$")


def budgets(path):
    found = {}
    for line in open(path):
        match = DELAY.match(line.strip())
        if not match:
            continue
        found.setdefault(match.group(3), set()).add(float(match.group(2)))
    result = {}
    for label, pattern in GROUPS:
        values = set()
        for port, delays in found.items():
            if re.fullmatch(pattern, port):
                values |= delays
        if not values:
            raise Unparsed(f"{path}: no -max delay on {label}")
        result[label] = values
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def text(value):
    return "-" if value is None else f"{value:.0f}"


def budget_text(values):
    return " / ".join(f"{value:.0f}" for value in sorted(values))


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or len(arguments) % 2 != 1:
        print("usage: port_timing.py SDC CORNER LIB [CORNER LIB ...]", file=sys.stderr)
        return 1
    sdc = arguments[0]
    corners = list(zip(arguments[1::2], arguments[2::2]))
    try:
        limits = budgets(sdc)
        views = {corner: figures(path) for corner, path in corners}
    except OSError as error:
        print(f"port_timing: missing {error.filename}", file=sys.stderr)
        return 1
    except (Unparsed, KeyError, ValueError, IndexError) as error:
        print(f"port_timing: unparsed {error}", file=sys.stderr)
        return 1
    names = [corner for corner, _ in corners]

    inputs, outputs = [], []
    for label, _ in GROUPS:
        first = views[names[0]][0][label]
        if first["setup"] is not None:
            inputs.append([label, budget_text(limits[label])]
                          + [text(views[corner][0][label]["setup"]) for corner in names]
                          + [text(views[corner][0][label]["hold"]) for corner in names])
        if first["late"] is not None:
            outputs.append([label, budget_text(limits[label])]
                           + [text(views[corner][0][label]["late"]) for corner in names]
                           + [text(views[corner][0][label]["early"]) for corner in names])
    clocks = []
    for clock in ("clk", "ring_clk"):
        clocks.append([clock] + [f"{views[corner][1][clock][0]:.0f} to {views[corner][1][clock][1]:.0f}"
                                 for corner in names])

    print(table(["Inputs", "Budget ps"] + [f"Setup {corner}" for corner in names]
                + [f"Hold {corner}" for corner in names], inputs))
    print()
    print(table(["Outputs", "Budget ps"] + [f"Late {corner}" for corner in names]
                + [f"Early {corner}" for corner in names], outputs))
    print()
    print(table(["Clock"] + [f"Insertion {corner} ps" for corner in names], clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
