#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py
# Inductive equivalence of the snoop filter and a mutant
# ----------------------------------------------------------------------------
import argparse
import difflib
import json
import os
import re
import subprocess
import sys
import time

GOLD = "dap_snoop_filter"
MUTANT = "dap_snoop_filter_mutant"
SOURCE = "dap_snoop_filter.sv"

KIND_UPDATE = 1

# Mutants of the slot-release constant, by the branch that they change
MUTANTS = {
    "snoop": ("if (grant_snoop) begin", None, "      slot_release   = 1'b1;"),
    "release": ("end else if (grant_release) begin", "slot_release   = 1'b1;", "slot_release   = 1'b0;"),
}

# Registers that may differ, each with the condition under which the two
# copies must still agree
CONDITIONAL = {
    "s1_release": [("s1_valid", 1), ("s1_kind", KIND_UPDATE)],
    "s2_release": [("s2_valid", 1), ("s2_kind", KIND_UPDATE)],
}
for entry in range(4):
    CONDITIONAL[f"u_write_queue.g_entry[{entry}].free_release_q"] = [(f"u_write_queue.g_entry[{entry}].free_q", 1)]

GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram_256x64"
CLOCK = "in_clk"


class Failure(Exception):
    pass


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")

    def __call__(self, text):
        print(text)
        self.handle.write(text + "\n")
        self.handle.flush()


# Every tool call gets what is left of one budget for the whole run.
def run(command, logfile, deadline):
    left = deadline - time.time()
    if left <= 0:
        raise Failure(f"the budget ran out before {command[0]}")
    with open(logfile, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=left)
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran out of the budget ({logfile})")
    return result.returncode


# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

def write_mutant(source, target, mutant, log):
    branch, old, new = MUTANTS[mutant]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # The slot-kind block starts at its default kind, and the branch is the
    # first match below it.
    starts = [index for index, line in enumerate(lines) if line.strip() == "slot_kind      = KIND_RING;"]
    if len(starts) != 1:
        raise Failure(f"{source}: expected one slot-kind block, found {len(starts)}")
    branches = [index for index in range(starts[0], len(lines)) if lines[index].strip() == branch]
    if not branches:
        raise Failure(f"{source}: no '{branch}' in the slot-kind block")
    at = branches[0]

    mutated = list(lines)
    if old is None:
        mutated.insert(at + 1, new)
    else:
        hits = [index for index in range(at + 1, len(lines)) if lines[index].strip() == old]
        ends = [index for index in range(at + 1, len(lines)) if lines[index].strip().startswith("end")]
        if not hits or (ends and hits[0] > ends[0]):
            raise Failure(f"{source}: no '{old}' in the branch at line {at + 1}")
        mutated[hits[0]] = lines[hits[0]].replace(old, new)

    headers = [index for index, line in enumerate(mutated) if line.strip() == f"module {GOLD}"]
    if len(headers) != 1:
        raise Failure(f"{source}: expected one module header")
    mutated[headers[0]] = f"module {MUTANT}"

    diff = list(difflib.unified_diff(lines, mutated, source, target, n=0, lineterm=""))
    changes = [line for line in diff if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    if len([line for line in changes if "slot_release" not in line]) != 2 or len(changes) > 4:
        raise Failure("the mutant differs in more than its name and one statement")
    with open(target, "w") as handle:
        handle.write("\n".join(mutated))
    log(f"mutant {mutant}: branch '{branch}' at {source}:{at + 1}")
    for line in diff:
        log(f"  {line}")


# ----------------------------------------------------------------------------
# Miter of the two copies
# ----------------------------------------------------------------------------

# The macros are cut at their pins. Their inputs become outputs of each
# copy, which the miter compares, and their read data becomes one input
# that both copies share.
def build_miter(sources, libraries, mutant_file, out, threads, deadline):
    script = os.path.join(out, "miter.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(libraries)}\n")
        handle.write(f"read_slang -D SYNTHESIS --threads {threads} {' '.join(sources)} {mutant_file} "
                     f"--top {GOLD} --top {MUTANT}\n")
        handle.write("proc\n")
        handle.write("opt_clean\n")
        handle.write(f"expose -evert {GOLD}/t:{MACRO} {MUTANT}/t:{MACRO}\n")
        handle.write(f"miter -equiv -make_assert -flatten {GOLD} {MUTANT} miter\n")
        handle.write("hierarchy -top miter\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {os.path.join(out, 'miter.json')}\n")
    if run(["yosys", "-q", "-l", os.path.join(out, "miter.log"), script], os.path.join(out, "miter.out"), deadline):
        raise Failure(f"the miter was not built ({out}/miter.log)")
    with open(os.path.join(out, "miter.json")) as handle:
        return json.load(handle)["modules"]["miter"]


class Netlist:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = module["netnames"]
        used = [bit for net in self.names.values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(used) + 1

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def cell(self, name, kind, parameters, connections, directions):
        self.cells[name] = {
            "hide_name": 0,
            "type": kind,
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def unary(self, name, kind, a):
        y = self.bits(1)
        self.cell(name, kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "Y_WIDTH": 1},
                  {"A": a, "Y": y}, {"A": "input", "Y": "output"})
        return y

    def binary(self, name, kind, a, b):
        y = self.bits(1)
        self.cell(name, kind, {"A_SIGNED": 0, "A_WIDTH": len(a), "B_SIGNED": 0, "B_WIDTH": len(b), "Y_WIDTH": 1},
                  {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"})
        return y

    def mux(self, name, a, b, select):
        y = self.bits(len(a))
        self.cell(name, "$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": select, "Y": y},
                  {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def check(self, name, kind, a, enable):
        self.cell(name, kind, {}, {"A": a, "EN": enable}, {"A": "input", "EN": "input"})

    def port(self, name, direction, bits):
        self.module["ports"][name] = {"direction": direction, "bits": bits}
        self.names[name] = {"hide_name": 0, "bits": bits, "attributes": {}}


# ----------------------------------------------------------------------------
# One step of the two copies
# ----------------------------------------------------------------------------

# Each register is replaced by its present value, which becomes an input,
# and its next value. A clock gate passes ENA or SE while CLK is low, so the
# register behind it takes its data at a rising edge when that OR is high.
def next_state(netlist):
    clock = netlist.module["ports"][CLOCK]["bits"]
    gates = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            if pins["CLK"] != clock:
                raise Failure(f"clock gate {name} is not on {CLOCK}")
            gates[pins["GCLK"][0]] = netlist.binary(f"{name}.enable", "$or", pins["ENA"], pins["SE"])
            del netlist.cells[name]

    registers = {}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] not in ("$dff", "$adff", "$sdff", "$dffe", "$aldff", "$dffsr", "$dlatch", "$ff"):
            continue
        pins = cell["connections"]
        if cell["type"] != "$dff" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise Failure(f"register {name} is a {cell['type']}, which the step does not model")
        if pins["CLK"] == clock:
            following = pins["D"]
        elif pins["CLK"][0] in gates:
            following = netlist.mux(f"{name}.next", pins["Q"], pins["D"], gates[pins["CLK"][0]])
        else:
            raise Failure(f"register {name} has a clock of its own")
        for current, upcoming in zip(pins["Q"], following):
            registers[current] = upcoming
        del netlist.cells[name]

    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and set(bits) & set(gates):
                raise Failure(f"gated clock read as data by {name}")
    return registers, len(gates)


def pair_registers(netlist, registers):
    # A register is named by its narrowest name, so that a bit of an array
    # is compared on its own and not through the whole array.
    words = {}
    partner = {}
    for name, net in sorted(netlist.names.items(), key=lambda item: (len(item[1]["bits"]), item[0])):
        if not name.startswith("gold.") or net.get("hide_name"):
            continue
        other = netlist.names.get("gate." + name[5:])
        if other is None or len(other["bits"]) != len(net["bits"]):
            continue
        if not all(bit in registers for bit in net["bits"] + other["bits"]):
            continue
        for gold, gate in zip(net["bits"], other["bits"]):
            if partner.setdefault(gold, gate) != gate:
                raise Failure(f"a bit of {name} has two partners")
        words[name[5:]] = (net["bits"], other["bits"])

    unpaired = set(registers) - set(partner) - set(partner.values())
    if unpaired:
        raise Failure(f"{len(unpaired)} register bits have no partner by name")
    missing = [name for name in CONDITIONAL if name not in words]
    missing += [name for terms in CONDITIONAL.values() for name, _ in terms if name not in words]
    if missing:
        raise Failure(f"registers of the invariant not found: {missing}")
    return partner, words


def condition(netlist, label, terms, words, values):
    holds = None
    for register, value in terms:
        bits = [values[bit] for bit in words[register][0]]
        constant = [str((value >> index) & 1) for index in range(len(bits))]
        term = netlist.binary(f"{label}.{register}", "$eq", bits, constant)
        holds = term if holds is None else netlist.binary(f"{label}.{register}.and", "$and", holds, term)
    return holds


def agreement(netlist, label, terms, words, values, gold, gate):
    skip = netlist.unary(f"{label}.skip", "$not", condition(netlist, label, terms, words, values))
    same = netlist.binary(f"{label}.same", "$eq", [values[bit] for bit in gold], [values[bit] for bit in gate])
    return netlist.binary(f"{label}.holds", "$or", skip, same)


# The invariant holds every register pair equal, but for the release flags,
# which need to agree only where their slot or queue entry holds an update.
# The step starts from any state pair that meets it, so each equal pair is
# one shared input. It passes when every input gives equal outputs and
# macro pins and a next state pair that meets the invariant again.
def build_step(netlist, registers, partner, words):
    conditional = {bit for name in CONDITIONAL for bit in words[name][0]}
    shared = {gate: gold for gold, gate in partner.items() if gold not in conditional}
    for cell in netlist.cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [shared.get(bit, bit) for bit in bits]
    for net in netlist.names.values():
        net["bits"] = [shared.get(bit, bit) for bit in net["bits"]]

    current = sorted(bit for bit in registers if bit not in shared)
    netlist.port("state", "input", current)
    present = {bit: bit for bit in registers}
    upcoming = {bit: shared.get(registers[bit], registers[bit]) for bit in registers}

    one = ["1"]
    outputs = netlist.unary("equal.outputs", "$not", netlist.module["ports"]["trigger"]["bits"])
    netlist.port("check.outputs", "output", outputs)
    checks = []
    compared = set()
    for name, (gold, gate) in sorted(words.items(), key=lambda item: (len(item[1][0]), item[0])):
        if set(gold) <= compared or set(gold) & conditional:
            continue
        label = f"equal.{name}"
        same = netlist.binary(f"{label}.same", "$eq", [upcoming[bit] for bit in gold], [upcoming[bit] for bit in gate])
        netlist.port(f"check.{label}", "output", same)
        netlist.check(label, "$assert", same, one)
        checks.append(label)
        compared.update(gold)
    if compared | conditional != set(partner):
        raise Failure(f"{len(set(partner) - compared - conditional)} register bits are left out of the invariant")

    for name, terms in sorted(CONDITIONAL.items()):
        gold, gate = words[name]
        label = f"agree.{name}"
        before = agreement(netlist, f"{label}.before", terms, words, present, gold, gate)
        netlist.check(f"{label}.before", "$assume", before, one)
        after = agreement(netlist, f"{label}.after", terms, words, upcoming, gold, gate)
        netlist.port(f"check.{label}", "output", after)
        netlist.check(label, "$assert", after, one)
        checks.append(label)

    # One output for the prover, high where the assumptions hold and a check
    # fails
    formal = [cell for cell in netlist.cells.values() if cell["type"] in ("$assert", "$assume")]
    holds = [cell["connections"]["A"][0] for cell in formal if cell["type"] == "$assert"]
    given = [cell["connections"]["A"][0] for cell in formal if cell["type"] == "$assume"]
    failing = netlist.unary("bad.checks", "$logic_not", netlist.unary("bad.holds", "$reduce_and", holds))
    netlist.port("bad", "output", netlist.binary("bad.and", "$and", netlist.unary("bad.given", "$reduce_and", given), failing))
    return checks, len(current)


# Every x of either copy becomes an input of its own, so the proof holds
# whatever the logic makes of it.
def free_unknowns(netlist):
    unknown = []
    for cell in netlist.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or "x" not in bits:
                continue
            fresh = [netlist.bits(1)[0] if bit == "x" else bit for bit in bits]
            unknown += [bit for bit, old in zip(fresh, bits) if old == "x"]
            cell["connections"][pin] = fresh
    if unknown:
        netlist.port("unknown", "input", unknown)
    return len(unknown)


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def yosys(out, name, commands, deadline):
    script = os.path.join(out, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    if run(["yosys", "-l", os.path.join(out, f"{name}.log"), script], os.path.join(out, f"{name}.out"), deadline):
        raise Failure(f"yosys stopped in {out}/{name}.ys ({out}/{name}.log)")
    with open(os.path.join(out, f"{name}.log")) as handle:
        return handle.read()


# The prover sweeps the two copies for equal nodes before it solves, which
# the plain SAT pass does not. The SAT pass is run only on a counterexample,
# to name the checks that fail in it.
def prove(out, deadline, log):
    step = os.path.join(out, "step.json")
    aiger = os.path.join(out, "step.aig")
    yosys(out, "step_aig", [
        f"read_json {step}",
        "hierarchy -top miter",
        "chformal -remove",
        "delete -port miter/o:check.* miter/o:trigger",
        "opt_clean",
        "techmap",
        "aigmap",
        "opt_clean",
        f"write_aiger {aiger}",
    ], deadline)

    run(["yosys-abc", "-c", f"read_aiger {aiger}; print_stats; strash; iprove -v"], os.path.join(out, "step_abc.log"), deadline)
    with open(os.path.join(out, "step_abc.log")) as handle:
        text = handle.read()
    verdict = re.search(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b.*Time\s*=\s*([\d.]+) sec", text, re.M)
    if verdict is None:
        raise Failure(f"the prover gave no verdict ({out}/step_abc.log)")
    log(f"  {verdict.group(0)}")
    if verdict.group(1) == "UNSATISFIABLE":
        return "PASS", []
    if verdict.group(1) == "UNDECIDED":
        return "UNKNOWN", []

    text = yosys(out, "step_sat", [
        f"read_json {step}",
        "hierarchy -top miter",
        "opt_clean",
        "opt_merge",
        "opt_clean",
        f"sat -prove-asserts -set-assumes -show-outputs -timeout {max(1, int(deadline - time.time()) - 10)}",
    ], deadline)
    for line in text.splitlines():
        if "SAT proof finished" in line:
            log(f"  {line.strip()}")
    if "SAT proof finished - model found: FAIL!" not in text:
        raise Failure(f"the SAT pass did not confirm the counterexample ({out}/step_sat.log)")
    return "FAIL", sorted(set(re.findall(r"\\check\.(\S+)\s+0\s+0", text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--budget", type=int, default=540)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    os.environ["YOSYS_MAX_THREADS"] = str(args.threads)
    log = Log(os.path.join(args.out, "verdict.txt"))
    started = time.time()
    deadline = started + args.budget
    try:
        source = [path for path in args.sources if os.path.basename(path) == SOURCE]
        if len(source) != 1:
            raise Failure(f"{SOURCE} is not among the sources")
        mutant_file = os.path.join(args.out, f"{MUTANT}.sv")
        write_mutant(source[0], mutant_file, args.mutant, log)

        netlist = Netlist(build_miter(args.sources, args.lib, mutant_file, args.out, args.threads, deadline))
        registers, gates = next_state(netlist)
        partner, words = pair_registers(netlist, registers)
        checks, inputs = build_step(netlist, registers, partner, words)
        unknown = free_unknowns(netlist)
        with open(os.path.join(args.out, "step.json"), "w") as handle:
            json.dump({"creator": "mutant_proof.py", "modules": {"miter": netlist.module}}, handle)
        log(f"step: {len(registers)} register bits in two copies, {gates} clock gates as enables, "
            f"{inputs} state inputs, {unknown} x bits as inputs, {len(checks)} register checks, "
            f"{len(CONDITIONAL)} of them conditional")

        status, failing = prove(args.out, deadline, log)
    except Failure as error:
        log(f"mutant_proof: FAIL {error}")
        return 2

    seconds = time.time() - started
    if status == "PASS":
        log(f"mutant_proof: PROVED mutant {args.mutant} equivalent to the filter ({seconds:.0f} s)")
        return 0
    if status == "FAIL":
        for name in failing:
            log(f"  check fails: {name}")
        log(f"mutant_proof: NOT PROVED mutant {args.mutant}, a check fails after one step ({seconds:.0f} s)")
        return 1
    log(f"mutant_proof: FAIL no answer from the prover ({seconds:.0f} s)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
