#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_points.py
# Gate-level patch at the nets whose function changes
# ----------------------------------------------------------------------------
"""Finds the gates that turn a routed netlist into a new synthesis, at points.

The routed netlist of the last release and the synthesis of the new RTL are
cut at registers, macros, clock gates and ports. Two reference syntheses, of
the last and of the new RTL, keep the RTL wires named in the points file.
Each point's nets in the routed netlist are found by simulation, their loads
move to the point's new logic, and the logic behind them stays. Ends that
still differ, and new registers, then get logic of the new synthesis. The
patched netlist must equal the synthesis at every end in a combinational
equivalence check, whose counterexamples join the simulation until it does.
"""
import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"
TIE_GATE = "TIELOx1_ASAP7_75t_R"
CASES_PER_TARGET = 16
SAT_SECONDS = 60
MAX_ATTEMPTS = 12
PREFIX = "eco2_"
NET_PREFIX = "eco2_net_"


# ----------------------------------------------------------------------------
# Values at the cuts from a SAT solver
# ----------------------------------------------------------------------------

class Cone:
    """Clauses of the logic behind one net, down to the cuts."""

    def __init__(self, model, drivers, library, net):
        self.variables = {}
        self.clauses = []
        self.inputs = {}
        inputs = set(model.inputs)
        tables = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            literal = self.variable(current)
            if current == base.ZERO:
                self.clauses.append([-literal])
            elif current == base.ONE:
                self.clauses.append([literal])
            elif current in model.aliases:
                target = model.aliases[current]
                other = self.variable(target)
                self.clauses += [[-literal, other], [literal, -other]]
                stack.append(target)
            elif current in inputs:
                if current in base.HELD:
                    self.clauses.append([literal if base.HELD[current] else -literal])
                else:
                    self.inputs["port:" + current] = literal
            elif current not in drivers:
                self.clauses.append([-literal])
            else:
                name, pin = drivers[current]
                master = model.masters[name]
                cell = library[master]
                if cell.sequential:
                    self.inputs[f"cell:{name}/{pin}"] = literal
                    continue
                size = len(cell.inputs)
                if (master, pin) not in tables:
                    rows = 1 << size
                    values = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(size)]
                    tables[(master, pin)] = cell.functions[pin](*values, mask=(1 << rows) - 1)
                table = tables[(master, pin)]
                pins = model.connections[name]
                fanin = [pins.get(input_pin, base.ZERO) for input_pin in cell.inputs]
                fanin_literals = [self.variable(item) for item in fanin]
                for row in range(1 << size):
                    clause = [-lit if (row >> index) & 1 else lit for index, lit in enumerate(fanin_literals)]
                    clause.append(literal if (table >> row) & 1 else -literal)
                    self.clauses.append(clause)
                stack.extend(fanin)
        self.root = self.variable(net)

    def variable(self, net):
        if net not in self.variables:
            self.variables[net] = len(self.variables) + 1
        return self.variables[net]

    def solve(self, value, fixed, seed, folder):
        """{cut key: 0 or 1} with the root at value and the fixed literals, or None."""
        path = os.path.join(folder, "cone.cnf")
        extra = [[self.root if value else -self.root]] + [[literal] for literal in fixed]
        with open(path, "w") as out:
            out.write(f"p cnf {len(self.variables)} {len(self.clauses) + len(extra)}\n")
            for clause in self.clauses + extra:
                out.write(" ".join(map(str, clause)) + " 0\n")
        result = subprocess.run(["z3", "-dimacs", f"-T:{SAT_SECONDS}", f"sat.random_seed={seed}", path],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        status = [line.split()[1] for line in lines if line.startswith("s ")]
        if status != ["SATISFIABLE"] and status != ["UNSATISFIABLE"]:
            raise ValueError(f"the SAT solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        if status == ["UNSATISFIABLE"]:
            return None
        assignment = {}
        for line in lines:
            if not line.startswith("v "):
                continue
            for word in line.split()[1:]:
                literal = int(word)
                if literal:
                    assignment[abs(literal)] = literal > 0
        return {key: int(assignment.get(literal, False)) for key, literal in self.inputs.items()}


def cases_for(model, library, net, count, seed, folder):
    """Cut values that drive net to 1 and to 0, as varied as the solver gives."""
    cone = Cone(model, model.drivers(), library, net)
    keys = sorted(cone.inputs)
    generator = random.Random(f"{seed}:{net}")
    cases = []
    for value in (1, 0):
        for index in range(count):
            share = 0.5
            while True:
                chosen = [key for key in keys if generator.random() < share]
                fixed = [cone.inputs[key] if generator.random() < 0.5 else -cone.inputs[key] for key in chosen]
                case = cone.solve(value, fixed, seed + index, folder)
                if case is not None:
                    cases.append(case)
                    break
                if not chosen:
                    break
                share /= 2
            if case is None and not chosen:
                break
    return cases, len(keys)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def values_of(model, sources):
    values = {}
    shift = 0
    for source in sources:
        for net, value in model.simulate(source).items():
            values[net] = values.get(net, 0) | (value << shift)
        shift += base.WIDTH
    return values, shift


def combinational_fanout(model, library, roots):
    loads = {}
    for name, pins in model.connections.items():
        master = model.masters[name]
        if library[master].sequential:
            continue
        for pin, net in pins.items():
            if base.is_input(library, master, pin):
                loads.setdefault(net, []).append(name)
    aliases_of = {}
    for alias, target in model.aliases.items():
        aliases_of.setdefault(target, []).append(alias)
    reached = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        for alias in aliases_of.get(net, []):
            if alias not in reached:
                reached.add(alias)
                stack.append(alias)
        for name in loads.get(net, []):
            for pin, output in model.connections[name].items():
                if base.is_output(library, model.masters[name], pin) and output not in reached:
                    reached.add(output)
                    stack.append(output)
    return reached


def combinational_fanin(model, library, nets):
    drivers = model.drivers()
    reached = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        if net in model.aliases:
            stack.append(model.aliases[net])
            continue
        if net not in drivers:
            continue
        name, _ = drivers[net]
        master = model.masters[name]
        if library[master].sequential:
            continue
        stack.extend(model.connections[name].get(pin, base.ZERO) for pin in library[master].inputs)
    return reached


class Builder:
    """New cells from a source netlist, reusing the nets of a base model."""

    def __init__(self, library, base_model, base_values, excluded):
        self.library = library
        self.base = base_model
        drivers = base_model.drivers()
        self.by_value = {}
        for net in sorted(base_values, key=lambda net: (
                bool(base.BUFFER_NAMES.match(drivers.get(net, ("", ""))[0])), net.startswith("1'b"), net)):
            if net in excluded:
                continue
            if net.startswith("1'b") and net not in (base.ZERO, base.ONE):
                continue
            self.by_value.setdefault(base_values[net], net)
        self.base_state = {name for name, master in base_model.masters.items() if library[master].sequential}
        self.new_cells = {}
        self.new_nets = {}
        self.new_flops = []

    def resolve(self, model, values, drivers, net, tag):
        if net.startswith("1'b"):
            return net
        found = self.by_value.get(values[net])
        if found is not None:
            return found
        key = (tag, net)
        if key in self.new_nets:
            return self.new_nets[key]
        if net in model.aliases:
            return self.resolve(model, values, drivers, model.aliases[net], tag)
        if net not in drivers:
            raise ValueError(f"no driver of {net} in the {tag} netlist")
        name, pin = drivers[net]
        master = model.masters[name]
        cell_name = f"{PREFIX}{tag}_" + re.sub(r"\W", "_", name).strip("_")
        if self.library[master].sequential:
            if name in self.new_cells:
                return self.new_cells[name][1][pin]
            if name in self.base_state:
                raise ValueError(f"{net} of register {name} has no equal net in the routed netlist")
            # A new register keeps its name, and its data is built later.
            cell_name = name
            self.new_flops.append((name, tag))
        pins = {}
        for output_pin, output_net in model.connections[name].items():
            if base.is_output(self.library, master, output_pin):
                self.new_nets[(tag, output_net)] = f"{NET_PREFIX}{tag}_" + re.sub(r"\W", "_", output_net).strip("_")
                pins[output_pin] = self.new_nets[(tag, output_net)]
        self.new_cells[cell_name] = (master, pins)
        if not self.library[master].sequential:
            for input_pin in self.library[master].inputs:
                pins[input_pin] = self.resolve(model, values, drivers,
                                               model.connections[name].get(input_pin, base.ZERO), tag)
        return self.new_nets[(tag, net)]


def sweep(model, library):
    """Gates that drive nothing, removed repeatedly."""
    removed = []
    while True:
        loads = set(model.outputs) | set(model.aliases.values())
        for name, pins in model.connections.items():
            master = model.masters[name]
            for pin, net in pins.items():
                if base.is_input(library, master, pin):
                    loads.add(net)
        dead = []
        for name, pins in model.connections.items():
            master = model.masters[name]
            cell = library[master]
            if cell.sequential or not cell.outputs:
                continue
            outputs = [net for pin, net in pins.items() if base.is_output(library, master, pin)]
            if outputs and not any(net in loads for net in outputs):
                dead.append(name)
        if not dead:
            return removed
        for name in dead:
            removed.append((name, model.masters[name]))
            del model.masters[name]
            del model.connections[name]


def build(library, routed, synth, old_ref, new_ref, values, points, dropped, log):
    """The patched model with its cells, reconnections, removals and counts."""
    routed_values, synth_values, old_values, new_values = values
    routed_drivers = routed.drivers()
    new_drivers = new_ref.drivers()
    synth_drivers = synth.drivers()

    entries = []
    for point in points:
        if point not in old_values or point not in new_values:
            raise ValueError(f"point {point} is missing from a reference synthesis")
        entries.append((point, old_values[point]))

    # Nets of the routed netlist that carry each point, or its complement,
    # looked for only behind the ends whose function differs
    routed_ends = routed.ends()
    synth_ends = synth.ends()
    differing = [routed_ends[end] for end in synth_ends
                 if end in routed_ends and routed_values[routed_ends[end]] != synth_values[synth_ends[end]]]
    behind = combinational_fanin(routed, library, differing)
    by_value = {}
    for net, value in routed_values.items():
        if net.startswith("1'b") or net in routed.inputs or net not in behind:
            continue
        by_value.setdefault(value, []).append(net)
    carriers = {}
    for label, old_value in entries:
        same = by_value.get(old_value, [])
        complement = by_value.get(old_value ^ base.MASK, [])
        found = [(net, False) for net in same] + [(net, True) for net in complement]
        found_nets = {net for net, _ in found}
        roots = []
        for net, inverted in found:
            if net not in routed_drivers:
                continue
            name, _ = routed_drivers[net]
            pins = routed.connections[name]
            master = routed.masters[name]
            if library[master].sequential:
                continue
            if any(pins.get(pin) in found_nets for pin in library[master].inputs):
                continue
            roots.append((net, inverted))
        carriers[label] = roots
        log(f"point {label}: {len(found)} routed nets carry it, {len(roots)} at the root")

    excluded = combinational_fanout(routed, library, [net for roots in carriers.values() for net, _ in roots])
    builder = Builder(library, routed, routed_values, excluded)
    patched = routed.copy()
    routed_loads = {}
    for name, pins in routed.connections.items():
        master = routed.masters[name]
        for pin, net in pins.items():
            if base.is_input(library, master, pin):
                routed_loads.setdefault(net, []).append((name, pin))

    def gate(kind, master, pins, output):
        cell = PREFIX + kind + "_" + re.sub(r"\W", "_", output)
        net = NET_PREFIX + kind + "_" + re.sub(r"\W", "_", output)
        builder.new_cells[cell] = (master, dict(pins, Y=net))
        return net

    # Loads of each root carrier move to the point's new logic.
    reconnect = []
    for label, old_value in entries:
        roots = carriers[label]
        if not roots:
            continue
        target = builder.resolve(new_ref, new_values, new_drivers, label, "new")
        inverted_target = None
        for net, inverted in roots:
            source = target
            if inverted:
                if inverted_target is None:
                    inverted_target = gate("not", INVERTER, {"A": target}, label)
                source = inverted_target
            for name, pin in routed_loads.get(net, []):
                reconnect.append((name, pin, source))
            if net in routed.outputs:
                raise ValueError(f"point {label} reaches the output port {net}")
    # Gates that still read a register that the new RTL has not read a tie
    # cell in its place. The equivalence check shows whether the ends behind
    # them still agree, and a counterexample has them rebuilt.
    for name in dropped:
        outputs = [net for pin, net in routed.connections[name].items()
                   if base.is_output(library, routed.masters[name], pin)]
        if any(net in routed.outputs for net in outputs):
            raise ValueError(f"register {name}, which the new RTL has not, drives an output port")
        readers = [reader for net in outputs for reader in routed_loads.get(net, [])]
        if not readers:
            continue
        tie = PREFIX + "tie_" + re.sub(r"\W", "_", name).strip("_")
        tie_net = NET_PREFIX + "tie_" + re.sub(r"\W", "_", name).strip("_")
        builder.new_cells[tie] = (TIE_GATE, {"L": tie_net})
        reconnect = [item for item in reconnect if (item[0], item[1]) not in set(readers)]
        reconnect += [(reader, pin, tie_net) for reader, pin in readers]
        log(f"register {name} is read by {' '.join(sorted(reader for reader, _ in readers)[:6])}, "
            f"which now read a tie cell")

    for cell_name, (master, pins) in builder.new_cells.items():
        patched.masters[cell_name] = master
        patched.connections[cell_name] = dict(pins)
    for name, pin, target in reconnect:
        patched.connections[name][pin] = target
    for name in dropped:
        del patched.masters[name]
        del patched.connections[name]
    return patched, builder, reconnect, carriers


def finish(library, routed, patched, builder, reconnect, synth, new_ref, sources, synth_ends, dropped, log):
    """Ends that still differ, and new registers, built from the new reference.

    The new reference keeps the points, so the logic behind a differing end
    reaches the points' new nets and reuses them.
    """
    patched_values, _ = values_of(patched, sources)
    synth_values, _ = values_of(synth, sources)
    new_values, _ = values_of(new_ref, sources)
    new_drivers = new_ref.drivers()
    new_ends = new_ref.ends()
    synth_drivers = synth.drivers()
    ends = patched.ends()
    changed = sorted(end for end in synth_ends
                     if end in ends and patched_values[ends[end]] != synth_values[synth_ends[end]])
    missing = sorted(end for end in synth_ends if end not in ends)
    log(f"{len(changed)} ends differ after the points, {len(missing)} ends of new registers")
    for end in changed:
        log(f"  differs: {end}")

    later = Builder(library, patched, patched_values, set())
    later.new_cells = builder.new_cells
    later.new_nets = builder.new_nets
    later.new_flops = builder.new_flops
    later.base_state |= {name for name, _ in builder.new_flops}
    extra = []
    work = changed + missing
    done = set()
    while work:
        end = work.pop(0)
        if end in done:
            continue
        done.add(end)
        instance, pin = end.rsplit("/", 1) if "/" in end else (None, None)
        if instance is None:
            raise ValueError(f"output port {end} would need a new driver")
        count = len(later.new_flops)
        # The reference and the synthesis may differ where the state is
        # unreachable, and then the end is built from the synthesis.
        if end in new_ends and new_values[new_ends[end]] == synth_values[synth_ends[end]]:
            source, source_values, source_drivers, source_ends, tag = new_ref, new_values, new_drivers, new_ends, "new"
        else:
            source, source_values, source_drivers, source_ends, tag = synth, synth_values, synth_drivers, synth_ends, "synth"
            log(f"  {end} is built from the synthesis")
        target = later.resolve(source, source_values, source_drivers, source_ends[end], tag)
        for name, _ in later.new_flops[count:]:
            if name not in later.new_cells:
                continue
            for flop_pin, net in source.connections[name].items():
                if base.is_input(library, source.masters[name], flop_pin) and flop_pin not in base.CLOCK_PINS:
                    work.append(f"{name}/{flop_pin}")
        if instance in later.new_cells:
            later.new_cells[instance][1][pin] = target
        else:
            extra.append((instance, pin, target))
    # The tree builder's copies of a clock gate, which the ends leave out,
    # take an enable equal to the gate's, on a net of their own. A rebuilt
    # enable reaches every copy of the gate whose enable equals its old one.
    routed_values, _ = values_of(routed, sources)
    copies = {name for name, master in routed.masters.items()
              if library[master].sequential and master.startswith("ICG") and name not in synth.masters}
    for instance, pin, target in list(extra):
        if not routed.masters.get(instance, "").startswith("ICG"):
            continue
        old = routed_values[routed.connections[instance][pin]]
        flat = re.sub(r"\W", "_", instance)
        for copy in sorted(copies):
            net = routed.connections[copy].get(pin)
            if net is not None and copy.endswith("_" + flat) and routed_values.get(net) == old:
                extra.append((copy, pin, target))
        log(f"  {instance}/{pin} is rebuilt with its copies of the tree")
    final = routed.copy()
    for cell_name, (master, pins) in later.new_cells.items():
        final.masters[cell_name] = master
        final.connections[cell_name] = dict(pins)
    all_reconnect = list(reconnect) + extra
    for name, pin, target in all_reconnect:
        final.connections[name][pin] = target
    # New registers take the clock of the synthesis's net, named in the
    # routed netlist by a register of the release on the same net.
    clocks = {}
    for name, _ in later.new_flops:
        if name not in later.new_cells:
            continue
        master, pins = later.new_cells[name]
        synth_clock = synth.connections[name].get("CLK")
        twins = sorted(other for other, other_pins in synth.connections.items()
                       if other != name and other in routed.connections
                       and library[synth.masters[other]].sequential
                       and other_pins.get("CLK") == synth_clock
                       and routed.masters[other].startswith(("SDFH", "DFF")))
        scope = name.split(".")[0] + "."
        near = [twin for twin in twins if twin.startswith(scope)]
        twins = near or twins
        if not twins:
            raise ValueError(f"new register {name} has no register of the release on its clock")
        clocks[name] = twins
        final.connections[name]["CLK"] = routed.connections[twins[0]]["CLK"]
        later.new_cells[name][1]["CLK"] = routed.connections[twins[0]]["CLK"]
    removed = sweep(final, library)

    # Registers that the new RTL has not go, their readers now on tie cells.
    for name in dropped:
        removed.append((name, final.masters[name]))
        del final.masters[name]
        del final.connections[name]
    removed += sweep(final, library)

    # New cells that the sweep took were never needed.
    for name, _ in [item for item in removed if item[0] in later.new_cells]:
        del later.new_cells[name]
    removed = [item for item in removed if item[0] in routed.masters]
    return final, later, all_reconnect, removed, changed, missing, clocks


def main():
    global PREFIX, NET_PREFIX
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="folder of the cells' Liberty")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesis of the new RTL")
    parser.add_argument("--old-reference", required=True, help="synthesis of the last RTL, points kept")
    parser.add_argument("--new-reference", required=True, help="synthesis of the new RTL, points kept")
    parser.add_argument("--points", required=True, help="file of the point nets, one a line")
    parser.add_argument("--tcl", required=True, help="patch for the layout, as Tcl lists")
    parser.add_argument("--report", required=True, help="gate-level change, as text")
    parser.add_argument("--netlist", help="patched netlist, for the equivalence check")
    parser.add_argument("--work", required=True, help="folder for the solver's and the check's files")
    parser.add_argument("--prefix", default=PREFIX, help="prefix of the new cells, and with net_ of the new nets")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[a-z][a-z0-9]*_", arguments.prefix):
        print(f"eco_points: FAIL bad prefix '{arguments.prefix}'")
        return 1
    PREFIX = arguments.prefix
    NET_PREFIX = arguments.prefix + "net_"

    for path in (arguments.routed, arguments.synth, arguments.old_reference, arguments.new_reference,
                 arguments.points):
        if not os.path.exists(path):
            print(f"eco_points: FAIL missing {path}")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    def log(text):
        print(f"eco_points: {text}", flush=True)

    library = base.read_liberty(arguments.liberty)
    routed = base.Model(base.Netlist(arguments.routed, library), library)
    synth = base.Model(base.Netlist(arguments.synth, library), library)
    old_ref = base.Model(base.Netlist(arguments.old_reference, library), library)
    new_ref = base.Model(base.Netlist(arguments.new_reference, library), library)
    with open(arguments.points) as handle:
        points = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not points:
        print("eco_points: FAIL no point is named")
        return 1

    # Cuts
    def state_cells(model):
        return {name for name, master in model.masters.items() if library[master].sequential}

    routed_state = state_cells(routed)
    synth_state = state_cells(synth)
    copies = {name for name in routed_state - synth_state if routed.masters[name].startswith("ICG")}
    dropped = sorted(routed_state - synth_state - copies)
    added_state = sorted(synth_state - routed_state)
    log(f"{len(copies)} clock gate copies of the tree left out of the ends, "
        f"{len(added_state)} new registers: {' '.join(added_state)}")
    log(f"{len(dropped)} registers of the release that the new RTL has not: {' '.join(dropped)}")
    # A reference may name a register by another internal form, as in
    # s1_domain[0]$_DFF_P_ for s1_domain[0]$_SDFF_PP0_. Its output is the same
    # RTL bit, so it takes the name that the cut uses.
    for model, names in ((old_ref, routed_state), (new_ref, synth_state)):
        rename_registers(model, library, names)
    for model, label in ((old_ref, "last"), (new_ref, "new")):
        state = state_cells(model)
        if state != (synth_state if model is new_ref else routed_state - copies):
            difference = sorted(state ^ (synth_state if model is new_ref else routed_state - copies))
            print(f"eco_points: FAIL the {label} reference has other registers: {difference[:10]}")
            return 1
    if set(synth.inputs) != set(routed.inputs):
        print("eco_points: FAIL the input ports differ")
        return 1
    synth_ends = synth.ends()

    # Values: uniform runs, and runs from the solver that drive each point
    # both ways in both references, since a point such as a walk's grant is
    # almost never high under uniform values.
    cases = []
    for model, label, path in ((old_ref, "last", arguments.old_reference), (new_ref, "new", arguments.new_reference)):
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read() + "\n".join(points).encode()).hexdigest()
        saved = os.path.join(arguments.work, f"cases_{label}.json")
        if os.path.exists(saved):
            with open(saved) as handle:
                record = json.load(handle)
            if record["digest"] == digest:
                cases += record["cases"]
                log(f"{label}: {len(record['cases'])} solver cases kept from an earlier run on the same netlist")
                continue
        found_cases = []
        for point in points:
            found, support = cases_for(model, library, point, CASES_PER_TARGET, 11, arguments.work)
            log(f"{label} {point}: {len(found)} solver cases over {support} cut values")
            found_cases += found
        with open(saved, "w") as handle:
            json.dump({"digest": digest, "cases": found_cases}, handle)
        cases += found_cases
    sources = [base.uniform(seed) for seed in base.SEEDS[:2]]
    for start in range(0, len(cases), base.BLOCKS):
        sources.append(base.counterexamples(cases[start:start + base.BLOCKS], 9000 + start))

    original = base.Model(base.Netlist(arguments.routed, library), library)
    inputs = base.blif_inputs(original, library)
    inputs.update(base.blif_inputs(synth, library))
    counterexamples = []
    for attempt in range(MAX_ATTEMPTS):
        all_sources = sources + ([base.counterexamples(counterexamples, 5000 + attempt)] if counterexamples else [])
        values = [values_of(model, all_sources)[0] for model in (routed, synth, old_ref, new_ref)]
        patched, builder, reconnect, carriers = build(library, routed, synth, old_ref, new_ref, values, points, dropped, log)
        final, later, all_reconnect, removed, changed, missing, clocks = finish(
            library, routed, patched, builder, reconnect, synth, new_ref, all_sources, synth_ends, dropped, log)
        final_ends = final.ends(copies)
        if set(final_ends) != set(synth_ends):
            print(f"eco_points: FAIL ends differ: {sorted(set(final_ends) ^ set(synth_ends))[:10]}")
            return 1
        case = base.equivalent(final, synth, os.path.join(arguments.work, "check"),
                               (final_ends, synth_ends), library, inputs)
        if case is None:
            log(f"the patched netlist equals the synthesis at every end (attempt {attempt + 1})")
            break
        log(f"attempt {attempt + 1}: counterexample on {len(case)} inputs")
        counterexamples.append(case)
    else:
        print(f"eco_points: FAIL no patch held after {MAX_ATTEMPTS} attempts")
        return 1

    new_cells = later.new_cells
    flops = {name for name, _ in later.new_flops if name in new_cells}
    if arguments.netlist:
        added_nets = {net for master, pins in new_cells.values() for net in pins.values()
                      if net.startswith(NET_PREFIX)}
        base.write_netlist(final, arguments.netlist, added_nets)

    # Changed logic of the new synthesis: its gates behind the points and the
    # differing ends, down to nets that the release has
    synth_values = values_of(synth, all_sources)[0]
    routed_values = values_of(routed, all_sources)[0]
    known = set(routed_values.values())
    synth_drivers = synth.drivers()
    changed_gates = set()
    stack = [synth_ends[end] for end in changed + missing]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net in synth.aliases:
            stack.append(synth.aliases[net])
            continue
        if synth_values.get(net) in known or net not in synth_drivers:
            continue
        name, _ = synth_drivers[net]
        if library[synth.masters[name]].sequential:
            continue
        changed_gates.add(name)
        stack.extend(synth.connections[name].get(pin, base.ZERO) for pin in library[synth.masters[name]].inputs)

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_points.py from\n")
        out.write(f"#   routed    {arguments.routed}\n#   synthesis {arguments.synth}\n")
        out.write("# {cell master {pin net ...}}\nset eco_cells {\n")
        for cell_name in sorted(new_cells):
            if cell_name in flops:
                continue
            master, pins = new_cells[cell_name]
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{cell_name} {master} {{{pairs}}}}}\n")
        out.write("}\n# {register master {pin net ...} {registers of the release on its clock}}\nset eco_flops {\n")
        for cell_name in sorted(flops):
            master, pins = new_cells[cell_name]
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            twins = " ".join(f"{{{twin}}}" for twin in clocks[cell_name])
            out.write(f"    {{{{{cell_name}}} {master} {{{pairs}}} {{{twins}}}}}\n")
        out.write("}\n# {instance pin net}\nset eco_reconnect {\n")
        for instance, pin, target in all_reconnect:
            if instance in removed_names(removed):
                continue
            out.write(f"    {{{{{instance}}} {pin} {{{target}}}}}\n")
        out.write("}\n# {instance master}\nset eco_removed {\n")
        for name, master in sorted(removed):
            out.write(f"    {{{{{name}}} {master}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write(f"Gate-level change of {arguments.routed} to match {arguments.synth}\n")
        out.write("Generated by scripts/eco_points.py\n\n")
        rows = [("Points", len(points)),
                ("Point nets redriven", sum(len(roots) for roots in carriers.values())),
                ("Ends differing after the points", len(changed)),
                ("Ends of new registers", len(missing)),
                ("Gates of the changed logic", len(changed_gates)),
                ("Cells added", len(new_cells) - len(flops)),
                ("Registers added", len(flops)),
                ("Pins reconnected", len(all_reconnect)),
                ("Cells removed", len(removed))]
        for label, value in rows:
            out.write(f"{label:32s} {value:6d}\n")
        out.write("\nPoints and the routed nets that carried them\n")
        for point, roots in carriers.items():
            out.write(f"  {point}: " + ", ".join(f"{'~' if inverted else ''}{net}" for net, inverted in roots) + "\n")
        out.write("\nEnds differing after the points\n")
        for end in changed:
            out.write(f"  {end}\n")
        out.write("\nRegisters added, with the release register whose clock net each takes\n")
        for name in sorted(flops):
            out.write(f"  {name} ({new_cells[name][0]}) clock of {clocks[name][0]}\n")
        out.write("\nCells added\n")
        for cell_name in sorted(new_cells):
            master, pins = new_cells[cell_name]
            pairs = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
            out.write(f"  {master} {cell_name} ({pairs})\n")
        out.write("\nPins reconnected\n")
        for instance, pin, target in all_reconnect:
            out.write(f"  {instance}/{pin} -> {target}\n")
        out.write("\nCells removed\n")
        for name, master in sorted(removed):
            out.write(f"  {master} {name}\n")
    log(f"{len(points)} points, {len(changed)} ends rebuilt, {len(missing)} new register ends, "
        f"{len(new_cells) - len(flops)} cells and {len(flops)} registers added, "
        f"{len(all_reconnect)} pins reconnected, {len(removed)} cells removed, "
        f"{len(changed_gates)} gates in the changed logic")
    return 0


REGISTER_FORM = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def rename_registers(model, library, names):
    by_bit = {REGISTER_FORM.sub("", name): name for name in names}
    for name in [name for name, master in model.masters.items() if library[master].sequential]:
        target = by_bit.get(REGISTER_FORM.sub("", name))
        if target is None or target == name:
            continue
        if target in model.masters:
            raise ValueError(f"register {name} would take the name {target}, which is taken")
        model.masters[target] = model.masters.pop(name)
        model.connections[target] = model.connections.pop(name)


def removed_names(removed):
    return {name for name, _ in removed}


if __name__ == "__main__":
    sys.exit(main())
