#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_patch.py
# Gate-level functional patch from two netlists
# ----------------------------------------------------------------------------
"""Finds the gates that turn a routed netlist into a new synthesis.

Both netlists are cut at registers, macros, clock gates and ports, which
keep their names. Every net is simulated on the same random values at those
cuts. An end whose function differs gets the new synthesis's gates that have
no equal net in the routed netlist, and gates that then drive nothing are
removed. The patched netlist is simulated again on fresh values, and every
end must agree.
"""
import argparse
import fnmatch
import glob
import hashlib
import os
import subprocess
import re
import sys

WIDTH = 4096
ZERO = "1'b0"
ONE = "1'b1"
MASK = (1 << WIDTH) - 1
SEEDS = (1, 2, 3, 4)
MAX_ATTEMPTS = 40
CEC_SECONDS = 600

# Inputs that only the routed netlist uses, and their functional values
HELD = {"scan_en": 0}
IGNORED_OUTPUTS = re.compile(r"^scan_out")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def groups(text, keyword):
    """(name, body) of each group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip(), text[match.end():index - 1]


def python_function(function, pins):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in pins:
            raise ValueError(f"unknown pin {token} in '{function}'")
    expression = re.sub(r"\b1\b", "mask", expression)
    arguments = ", ".join(list(pins) + ["mask=MASK"])
    return eval(f"lambda {arguments}: ({expression}) & mask", {"MASK": MASK})


def read_liberty(folder):
    cells = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.lib")))
    if not paths:
        raise ValueError(f"no Liberty in {folder}")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in groups(text, "cell"):
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            for pin, pin_body in list(groups(body, "pin")) + list(groups(body, "bus")):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin)
                elif direction.group(1) == "output":
                    function = re.search(r"(?<![\w_])function\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin] = function.group(1) if function else None
            cells[name] = cell
    for cell in cells.values():
        if cell.sequential:
            continue
        if not cell.outputs:
            continue
        if any(function is None for function in cell.outputs.values()):
            cell.sequential = True
            continue
        cell.functions = {pin: python_function(function, cell.inputs)
                          for pin, function in cell.outputs.items()}
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def split_bits(text, width_of):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s*(?:\[\d+\])?|[^,\s{}]+(?:\s*\[\d+\])?", text[1:-1]):
            bits.extend(split_bits(part, width_of))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", text)
    if constant:
        return [f"1'b{bit}" for bit in constant.group(2)]
    name = net_name(text)
    width = width_of.get(name)
    if width:
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
        if header is None:
            raise ValueError(f"{path}: no module")
        self.path = path
        self.inputs = []
        self.outputs = []
        width_of = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                             text, re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    width_of[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in
                            (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
                else:
                    bits = [name]
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
                elif kind == "inout":
                    raise ValueError(f"{path}: inout port {name}")

        self.width_of = width_of
        first = re.search(r"^\s*(?!input|output|inout|wire|module)[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                          text, re.M)
        self.header = text[:first.start()] if first else text
        self.masters = {}
        self.connections = {}
        body_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
        for master, name, body in body_pattern.findall(text):
            if master in {"module", "input", "output", "inout", "wire", "assign"}:
                continue
            name = net_name(name)
            cell = library.get(master)
            if cell is None and not body.strip():
                continue
            if cell is None:
                raise ValueError(f"{path}: instance {name} of unknown cell {master}")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                bits = split_bits(connection, width_of)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.masters[name] = master
            self.connections[name] = pins
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            left_bits = split_bits(left, width_of)
            right_bits = split_bits(right, width_of)
            if len(left_bits) != len(right_bits):
                raise ValueError(f"{path}: assign of unequal widths {left}")
            self.aliases.update(zip(left_bits, right_bits))
        if not self.masters:
            raise ValueError(f"{path}: no instances")


def pin_master(library, master, pin):
    return re.sub(r"\[\d+\]$", "", pin) if pin not in library[master].inputs else pin


def is_input(library, master, pin):
    cell = library[master]
    base = re.sub(r"\[\d+\]$", "", pin)
    return pin in cell.inputs or base in cell.inputs


def is_output(library, master, pin):
    cell = library[master]
    base = re.sub(r"\[\d+\]$", "", pin)
    return pin in cell.outputs or base in cell.outputs


def physical(library, master):
    cell = library[master]
    return not cell.outputs and not cell.inputs


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def random_value(seed, name):
    digest = hashlib.shake_256(f"{seed}:{name}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


BLOCK = 64
BLOCKS = WIDTH // BLOCK


def uniform(seed):
    return lambda key: random_value(seed, key)


def neighbours(seed, base_seed, patterns):
    """Values near the given patterns of a uniform run, one pattern a block.

    A change of function that needs many cut values at once shows in few
    uniform patterns. Each block repeats one such pattern with about one
    value in sixteen drawn again, so that the change reaches other ends.
    """
    ones = (1 << BLOCK) - 1

    def source(key):
        base = random_value(base_seed, key)
        value = 0
        for block in range(BLOCKS):
            if (base >> patterns[block % len(patterns)]) & 1:
                value |= ones << (block * BLOCK)
        redraw = random_value(seed, key + ":a") & random_value(seed, key + ":b") \
            & random_value(seed, key + ":c") & random_value(seed, key + ":d")
        return (value & ~redraw | random_value(seed, key) & redraw) & MASK

    return source


def differing_patterns(first, second, ends_first, ends_second, limit=BLOCKS):
    """Pattern positions where ends of the two netlists differ.

    The ends take turns, so that a rare difference at one end gets its share
    of the patterns beside the frequent ones.
    """
    masks = []
    for end, net in sorted(ends_second.items()):
        mask = first[ends_first[end]] ^ second[net]
        if mask:
            masks.append(mask)
    positions = []
    while masks and len(positions) < limit:
        following = []
        for mask in masks:
            if len(positions) >= limit:
                break
            low = mask & -mask
            position = low.bit_length() - 1
            if position not in positions:
                positions.append(position)
            mask ^= low
            if mask:
                following.append(mask)
        masks = following
    return positions


class Model:
    """Combinational view of a netlist cut at its state and ports."""

    def __init__(self, netlist, library):
        self.library = library
        self.width_of = netlist.width_of
        self.header = netlist.header
        self.masters = dict(netlist.masters)
        self.connections = {name: dict(pins) for name, pins in netlist.connections.items()}
        self.inputs = list(netlist.inputs)
        self.outputs = list(netlist.outputs)
        self.aliases = dict(netlist.aliases)

    def copy(self):
        other = Model.__new__(Model)
        other.library = self.library
        other.width_of = self.width_of
        other.header = self.header
        other.masters = dict(self.masters)
        other.connections = {name: dict(pins) for name, pins in self.connections.items()}
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.aliases = dict(self.aliases)
        return other

    def drivers(self):
        found = {}
        for name, pins in self.connections.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if is_output(self.library, master, pin) and not net.startswith("1'b"):
                    if net in found:
                        raise ValueError(f"net {net} has two drivers")
                    found[net] = (name, pin)
        return found

    def ends(self, skipped=()):
        """{end: net} for register, macro and clock gate inputs and outputs."""
        ends = {}
        for name, pins in self.connections.items():
            if name in skipped:
                continue
            master = self.masters[name]
            cell = self.library[master]
            if not cell.sequential:
                continue
            for pin, net in pins.items():
                if not is_input(self.library, master, pin):
                    continue
                if pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                ends[f"{name}/{pin}"] = net
        for port in self.outputs:
            if IGNORED_OUTPUTS.match(port):
                continue
            ends[port] = port
        return ends

    def simulate(self, source):
        """Values of every net, with source(key) at each cut."""
        drivers = self.drivers()
        values = {"1'b0": 0, "1'b1": MASK}
        for port in self.inputs:
            values[port] = HELD[port] * MASK if port in HELD else source("port:" + port)
        for name, pins in self.connections.items():
            master = self.masters[name]
            if not self.library[master].sequential:
                continue
            for pin, net in pins.items():
                if is_output(self.library, master, pin):
                    values[net] = source(f"cell:{name}/{pin}")
        state = {}

        def value(net, depth=0):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in self.aliases:
                    source = self.aliases[current]
                    if source in values:
                        values[current] = values[source]
                        stack.pop()
                    else:
                        if state.get(current) == "open":
                            raise ValueError(f"loop through {current}")
                        state[current] = "open"
                        stack.append(source)
                    continue
                if current not in drivers:
                    # An undriven net reads 0, as in the equivalence check.
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = drivers[current]
                pins = self.connections[name]
                cell = self.library[self.masters[name]]
                missing = [pins.get(input_pin, "1'b0") for input_pin in cell.inputs
                           if pins.get(input_pin, "1'b0") not in values]
                if missing:
                    if state.get(current) == "open":
                        raise ValueError(f"loop through {current}")
                    state[current] = "open"
                    stack.extend(missing)
                    continue
                arguments = [values[pins.get(input_pin, "1'b0")] for input_pin in cell.inputs]
                for output_pin, function in cell.functions.items():
                    if output_pin in pins:
                        values[pins[output_pin]] = function(*arguments)
                stack.pop()
            return values[net]

        for net in list(drivers) + [net for net in self.aliases]:
            value(net)
        for end, net in self.ends().items():
            value(net)
        return values


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

BUFFER_NAMES = re.compile(r"^(rebuffer|split|hold|wire|max_cap|max_length|input|output|clone|place|repair)")


def verilog_name(net, width_of):
    if net.startswith("1'b"):
        return net
    base = re.sub(r"\[\d+\]$", "", net)
    if base != net and base in width_of and re.fullmatch(r"[A-Za-z_][\w$]*", base):
        return net
    if re.fullmatch(r"[A-Za-z_][\w$]*", net):
        return net
    return "\\" + net + " "


def write_netlist(model, path, new_nets):
    """The patched model as a flat netlist, on the routed netlist's header."""
    with open(path, "w") as out:
        out.write(model.header.rstrip() + "\n")
        for net in sorted(new_nets):
            out.write(f" wire {verilog_name(net, model.width_of)};\n")
        for name in sorted(model.connections):
            pins = model.connections[name]
            buses = {}
            for pin, net in pins.items():
                bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if bus:
                    buses.setdefault(bus.group(1), {})[int(bus.group(2))] = net
            parts = []
            for pin, net in sorted(pins.items()):
                if re.fullmatch(r"\w+\[\d+\]", pin):
                    continue
                parts.append(f".{pin}({verilog_name(net, model.width_of)})")
            for pin, bits in sorted(buses.items()):
                names = [verilog_name(bits[index], model.width_of) for index in sorted(bits, reverse=True)]
                parts.append(f".{pin}({{{', '.join(names)}}})")
            out.write(f" {model.masters[name]} {verilog_name(name, {})} ({', '.join(parts)});\n")
        out.write("endmodule\n")


def blif_safe(text):
    return re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}", text)


def blif_inputs(model, library):
    """{BLIF name: simulation key} of the cut sources of a model."""
    names = {f"n_{blif_safe(port)}": "port:" + port for port in model.inputs if port not in HELD}
    for name, pins in model.connections.items():
        master = model.masters[name]
        if library[master].sequential:
            for pin in pins:
                if is_output(library, master, pin):
                    names[f"s_{blif_safe(name + '/' + pin)}"] = f"cell:{name}/{pin}"
    return names


def equivalent(first, second, folder, ends, library, inputs):
    """None if the two cut netlists are equal, else a counterexample.

    The check is a combinational equivalence check between the cuts. A
    counterexample is {simulation key: 0 or 1} for the inputs that it
    names, and any failure to decide stops the patch.
    """
    os.makedirs(folder, exist_ok=True)
    paths = [os.path.join(folder, name) for name in ("patched.blif", "synth.blif")]
    for model, path, model_ends in zip((first, second), paths, ends):
        write_blif(model, path, model_ends, library, inputs)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T {CEC_SECONDS} {paths[0]} {paths[1]}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "cec.log"), "w") as out:
        out.write(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return None
    pattern = re.search(r"Input pattern:\s*(.*)", result.stdout)
    if "NOT EQUIVALENT" not in result.stdout or pattern is None:
        raise ValueError(f"the equivalence check decided nothing, see {folder}/cec.log")
    found = {}
    for name, value in re.findall(r"(\S+)=([01])", pattern.group(1)):
        if name not in inputs:
            raise ValueError(f"unknown input {name} in the counterexample")
        found[inputs[name]] = int(value)
    return found


def counterexamples(cases, seed):
    """Values that repeat each counterexample, one a block, with a few drawn again."""
    ones = (1 << BLOCK) - 1

    def source(key):
        value = 0
        for block in range(BLOCKS):
            case = cases[block % len(cases)]
            if key in case:
                if case[key]:
                    value |= ones << (block * BLOCK)
            else:
                value |= random_value(seed + block, key) & (ones << (block * BLOCK))
        redraw = random_value(seed, key + ":a") & random_value(seed, key + ":b") \
            & random_value(seed, key + ":c") & random_value(seed, key + ":d") & ~ones
        return (value & ~redraw | random_value(seed, key) & redraw) & MASK

    return source


def write_blif(model, path, ends, library, inputs):
    """The logic between the cuts, for a combinational equivalence check.

    inputs names every cut of both netlists, so that the two files match.
    """
    inputs = sorted(inputs)
    safe = blif_safe
    tables = {}
    lines = []
    for port in model.inputs:
        if port in HELD:
            lines.append(f".names n_{safe(port)}" + ("\n1" if HELD[port] else ""))
    for name, pins in sorted(model.connections.items()):
        master = model.masters[name]
        cell = library[master]
        if cell.sequential:
            for pin, net in pins.items():
                if is_output(library, master, pin):
                    source = f"s_{safe(name + '/' + pin)}"
                    lines.append(f".names {source} n_{safe(net)}\n1 1")
            continue
        if not cell.outputs:
            continue
        size = len(cell.inputs)
        if master not in tables:
            rows = 1 << size
            values = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(size)]
            tables[master] = {pin: function(*values, mask=(1 << rows) - 1)
                              for pin, function in cell.functions.items()}
        for pin, table in tables[master].items():
            if pin not in pins:
                continue
            names = ["n_" + safe(pins.get(input_pin, ZERO)) for input_pin in cell.inputs]
            cover = []
            for row in range(1 << size):
                if (table >> row) & 1:
                    cover.append("".join("1" if (row >> index) & 1 else "0" for index in range(size)) +
                                 (" 1" if size else "1"))
            lines.append(f".names {' '.join(names)} n_{safe(pins[pin])}" +
                         ("\n" + "\n".join(cover) if cover else ""))
    for alias, target in model.aliases.items():
        lines.append(f".names n_{safe(target)} n_{safe(alias)}\n1 1")
    outputs = []
    for end in sorted(ends):
        output = f"e_{safe(end)}"
        outputs.append(output)
        lines.append(f".names n_{safe(ends[end])} {output}\n1 1")
    with open(path, "w") as out:
        out.write(".model cut\n")
        out.write(".inputs " + " ".join(inputs) + "\n")
        out.write(".outputs " + " ".join(outputs) + "\n")
        out.write(f".names n_{safe(ZERO)}\n")
        out.write(f".names n_{safe(ONE)}\n1\n")
        out.write("\n".join(lines) + "\n.end\n")


def build_patch(library, routed, synth, routed_values, synth_values, synth_ends, changed, seeds):
    """New cells, reconnections and removed cells, and the patched model.

    Every net of the synthesis behind a register named in seeds may carry a
    new function, however its values compare, so such nets are always built
    from the synthesis, and every end behind them is rebuilt.
    """
    routed_drivers = routed.drivers()
    by_value = {}
    for net in sorted(routed_values, key=lambda net: (
            bool(BUFFER_NAMES.match(routed_drivers.get(net, ("", ""))[0])), net.startswith("1'b"), net)):
        if net.startswith("1'b") and net not in ("1'b0", "1'b1"):
            continue
        by_value.setdefault(routed_values[net], net)

    synth_drivers = synth.drivers()
    new_cells = {}
    new_nets = {}

    # Nets behind the seed registers, through gates
    synth_loads = {}
    for name, pins in synth.connections.items():
        master = synth.masters[name]
        if library[master].sequential:
            continue
        for pin, net in pins.items():
            if is_input(library, master, pin):
                synth_loads.setdefault(net, []).append(name)
    tainted = set()
    for name, pins in synth.connections.items():
        master = synth.masters[name]
        if library[master].sequential and any(fnmatch.fnmatchcase(name, seed) for seed in seeds):
            tainted.update(net for pin, net in pins.items() if is_output(library, master, pin))
    seed_outputs = set(tainted)
    frontier = list(tainted)
    while frontier:
        net = frontier.pop()
        for name in synth_loads.get(net, []):
            for pin, output in synth.connections[name].items():
                if is_output(library, synth.masters[name], pin) and output not in tainted:
                    tainted.add(output)
                    frontier.append(output)
    for net, target in list(synth.aliases.items()):
        if target in tainted:
            tainted.add(net)
    rebuilt = sorted(set(changed) | {end for end, net in synth_ends.items()
                                     if net in tainted and "/" in end})

    def resolve(net):
        """The routed net that carries net's function, building it if needed."""
        if net.startswith("1'b"):
            return net
        # A register output of the routed netlist is its own, seed or not.
        found = None if net in tainted and net not in seed_outputs else by_value.get(synth_values[net])
        if found is not None:
            return found
        if net in new_nets:
            return new_nets[net]
        if net in synth.aliases:
            return resolve(synth.aliases[net])
        if net not in synth_drivers:
            raise ValueError(f"no driver of {net} in the synthesis")
        name, pin = synth_drivers[net]
        master = synth.masters[name]
        if library[master].sequential:
            raise ValueError(f"{net} comes from {name}, which the routed netlist lacks")
        cell_name = "eco_" + re.sub(r"\W", "_", name).strip("_")
        pins = {}
        for output_pin, output_net in synth.connections[name].items():
            if is_output(library, master, output_pin):
                new_nets[output_net] = "eco_net_" + re.sub(r"\W", "_", output_net).strip("_")
                pins[output_pin] = new_nets[output_net]
        new_cells[cell_name] = (master, pins)
        for input_pin in library[master].inputs:
            pins[input_pin] = resolve(synth.connections[name].get(input_pin, "1'b0"))
        return new_nets[net]

    reconnect = []
    for end in rebuilt:
        target = resolve(synth_ends[end])
        if "/" not in end:
            raise ValueError(f"output port {end} would need a new driver")
        instance, pin = end.rsplit("/", 1)
        reconnect.append((instance, pin, target))

    patched = routed.copy()
    for cell_name, (master, pins) in new_cells.items():
        patched.masters[cell_name] = master
        patched.connections[cell_name] = dict(pins)
    for instance, pin, target in reconnect:
        patched.connections[instance][pin] = target

    # Gates that drive nothing any more, repeatedly
    removed = []
    while True:
        loads = set(patched.outputs) | set(patched.aliases.values())
        for name, pins in patched.connections.items():
            master = patched.masters[name]
            for pin, net in pins.items():
                if is_input(library, master, pin):
                    loads.add(net)
        dead = []
        for name, pins in patched.connections.items():
            master = patched.masters[name]
            cell = library[master]
            if cell.sequential or not cell.outputs:
                continue
            outputs = [net for pin, net in pins.items() if is_output(library, master, pin)]
            if outputs and not any(net in loads for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.append((name, patched.masters[name]))
            del patched.masters[name]
            del patched.connections[name]
    return new_cells, reconnect, removed, patched, rebuilt


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesis of the new RTL")
    parser.add_argument("--tcl", required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--report", required=True, help="gate-level change, as text")
    parser.add_argument("--netlist", help="patched netlist, for the equivalence check")
    parser.add_argument("--check", help="folder of the equivalence check, beside the patch if not given")
    parser.add_argument("--seeds", required=True,
                        help="file of the registers whose use the RTL change alters, one pattern a line")
    arguments = parser.parse_args()

    for path in (arguments.routed, arguments.synth):
        if not os.path.exists(path):
            print(f"eco_patch: FAIL missing {path}")
            return 1
    library = read_liberty(arguments.liberty)
    routed = Model(Netlist(arguments.routed, library), library)
    synth = Model(Netlist(arguments.synth, library), library)

    # Cuts
    def state_cells(model):
        return {name for name, master in model.masters.items() if library[master].sequential}

    routed_state = state_cells(routed)
    synth_state = state_cells(synth)
    if synth_state - routed_state:
        print(f"eco_patch: FAIL new registers or macros: {sorted(synth_state - routed_state)[:10]}")
        return 1
    # The tree builder's copies of clock gates are judged through the gates
    # that they copy, so only gates may be missing from the synthesis.
    copies = routed_state - synth_state
    others = sorted(name for name in copies if not routed.masters[name].startswith("ICG"))
    if others:
        print(f"eco_patch: FAIL removed registers or macros: {others[:10]}")
        return 1
    print(f"eco_patch: {len(copies)} clock gate copies of the tree left out of the ends")
    if set(synth.inputs) != set(routed.inputs):
        print("eco_patch: FAIL the input ports differ")
        return 1

    with open(arguments.seeds) as handle:
        seeds_registers = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for pattern in seeds_registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in synth_state):
            print(f"eco_patch: FAIL no register matches {pattern}")
            return 1

    routed_ends = routed.ends(copies)
    synth_ends = synth.ends()
    if set(routed_ends) != set(synth_ends):
        print(f"eco_patch: FAIL ends differ: {sorted(set(routed_ends) ^ set(synth_ends))[:10]}")
        return 1

    # A seed gives a uniform run and a run near the patterns where the two
    # netlists differ. The signature of a net is its values in every run.
    runs = {}

    def run(seed):
        if seed not in runs:
            first = [model.simulate(uniform(seed)) for model in (routed, synth)]
            patterns = differing_patterns(first[0], first[1], routed_ends, synth_ends)
            sources = [uniform(seed)]
            if patterns:
                sources.append(neighbours(seed + 1000, seed, patterns))
            runs[seed] = (sources, patterns)
        return runs[seed]

    # Signatures grow by a seed at a time, so earlier runs are kept.
    routed_values = {}
    synth_values = {}
    shift = 0

    def add_signatures(seed):
        nonlocal shift
        for source in run(seed)[0]:
            for model, values in ((routed, routed_values), (synth, synth_values)):
                for net, value in model.simulate(source).items():
                    values[net] = values.get(net, 0) | (value << shift)
            shift += WIDTH

    # A net that differs on few patterns can look equal to an old one. Each
    # patch is checked formally against the synthesis, and a counterexample
    # joins the signatures, until the check finds none.
    seeds = list(SEEDS)
    for seed in seeds:
        add_signatures(seed)
    original = Model(Netlist(arguments.routed, library), library)
    inputs = blif_inputs(original, library)
    inputs.update(blif_inputs(synth, library))
    cases = []
    folder = arguments.check or os.path.join(os.path.dirname(arguments.tcl), "check")
    for attempt in range(MAX_ATTEMPTS):
        changed = sorted(end for end in synth_ends
                         if routed_values[routed_ends[end]] != synth_values[synth_ends[end]])
        print(f"eco_patch: {len(synth_ends)} ends, {len(changed)} with a new function, "
              f"{len(cases)} counterexamples in the signatures")
        new_cells, reconnect, removed, patched, rebuilt = build_patch(
            library, routed, synth, routed_values, synth_values, synth_ends, changed, seeds_registers)
        case = equivalent(patched, synth, folder, (patched.ends(copies), synth_ends), library, inputs)
        if case is None:
            print(f"eco_patch: the patched netlist equals the synthesis at every end (attempt {attempt + 1})")
            break
        print(f"eco_patch: attempt {attempt + 1}: counterexample on {len(case)} inputs")
        cases.append(case)
        source = counterexamples(cases, 5000 + attempt)
        for model, values in ((routed, routed_values), (synth, synth_values)):
            for net, value in model.simulate(source).items():
                values[net] = values.get(net, 0) | (value << shift)
        shift += WIDTH
    else:
        print(f"eco_patch: FAIL no patch held after {MAX_ATTEMPTS} attempts")
        return 1

    if arguments.netlist:
        added_nets = {net for master, pins in new_cells.values() for net in pins.values()
                      if net.startswith("eco_net_")}
        write_netlist(patched, arguments.netlist, added_nets)

    # Layout patch
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from\n")
        out.write(f"#   routed    {arguments.routed}\n#   synthesis {arguments.synth}\n")
        out.write("# {cell master {pin net ...}}\nset eco_cells {\n")
        for cell_name in sorted(new_cells):
            master, pins = new_cells[cell_name]
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{cell_name} {master} {{{pairs}}}}}\n")
        out.write("}\n# {instance pin net}\nset eco_reconnect {\n")
        for instance, pin, target in reconnect:
            out.write(f"    {{{{{instance}}} {pin} {{{target}}}}}\n")
        out.write("}\n# {instance master}\nset eco_removed {\n")
        for name, master in sorted(removed):
            out.write(f"    {{{{{name}}} {master}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"Gate-level change of {arguments.routed} to match {arguments.synth}\n")
        out.write("Generated by scripts/eco_patch.py\n\n")
        out.write(f"Ends with a new function  {len(changed):6d}\n")
        out.write(f"Ends rebuilt              {len(rebuilt):6d}\n")
        out.write(f"Cells added               {len(new_cells):6d}\n")
        out.write(f"Pins reconnected          {len(reconnect):6d}\n")
        out.write(f"Cells removed             {len(removed):6d}\n\n")
        out.write("Ends rebuilt\n")
        for end in rebuilt:
            out.write(f"  {end}\n")
        out.write("\nCells added\n")
        for cell_name in sorted(new_cells):
            master, pins = new_cells[cell_name]
            pairs = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
            out.write(f"  {master} {cell_name} ({pairs})\n")
        out.write("\nPins reconnected\n")
        for instance, pin, target in reconnect:
            out.write(f"  {instance}/{pin} -> {target}\n")
        out.write("\nCells removed\n")
        for name, master in sorted(removed):
            out.write(f"  {master} {name}\n")
    print(f"eco_patch: {len(rebuilt)} ends rebuilt, {len(new_cells)} cells added, {len(reconnect)} pins reconnected, "
          f"{len(removed)} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
