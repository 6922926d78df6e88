#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arbiter_proof.py
# Bounds of the filter's slot arbiter by model checking
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time

TOP = "arbiter_harness"
SOURCE = "dap_snoop_filter.sv"
CLOCK = "clk"
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO = "fakeram_256x64"

# Harness property number, what it bounds, and the counter from whose last
# zero a printed trace starts
PROPERTIES = {
    "walk": (0, "walk_owed", "u_filter.walk_owed"),
    "update": (1, "update_owed", "u_filter.update_owed"),
    "ring": (2, "ring wait in cycles", "ring_wait_cycles"),
    "lone": (3, None, None),
    "write": (4, "write wait in cycles", "write_wait_cycles"),
}

# Signals that the proof leaves free. The S3 decisions go, so that the words
# read, decoded and bypassed drop out, and the harness keeps what the RTL
# guarantees of each. The set counter of the initialization walk goes too,
# so that the walk may end after any number of cycles, 256 among them, and
# traces need not run through it. Each free signal can still take its real
# value in every cycle, so the model covers the filter.
CUTS = ["u_filter.wq_push_mask", "u_filter.back_invalidate", "u_filter.walk_op_error", "u_filter.init_set"]

KINDS = "SUWR"
SLOTS = ["init", "write", "snoop", "release", "alloc", "walk", "ring"]
SNOOP_TYPES = "qsiq"
LEGEND = [
    "snoop   set and type of the snoop offered (q query, s share, i invalidate), take its slot",
    "place   place taken (a allocation, r release), update: completed update (a, r; d dropped)",
    "bi      free and walk back-invalidate entries, walk: s start, b busy, ring: row of the access",
    "push    ways written by the decision in S3, wq: writes queued, s1 s2: operation (S U W R)",
    "slot    grant of the cycle, then the earned slots owed and the ring access's wait",
]
HEADINGS = ["cycle", "rst", "init", "snoop", "take", "place", "update", "bi", "walk", "ring", "push", "wq",
            "s1", "s2", "slot", "walk_owed", "update_owed", "ring_wait"]


class Failure(Exception):
    pass


class Log:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.legend = False

    def __call__(self, text):
        print(text, flush=True)
        self.handle.write(text + "\n")
        self.handle.flush()


def execute(command, logfile, timeout, cwd=None):
    with open(logfile, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=dict(os.environ, YOSYS_MAX_THREADS="1"))
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s ({logfile})")
    return result.returncode


# ----------------------------------------------------------------------------
# Model of one run
# ----------------------------------------------------------------------------

def elaborate(run, args):
    folder = run.folder
    parameters = (f"-G PROPERTY={run.number} -G BOUND={run.bound} -G EXACT={int(run.exact)} "
                  f"-G WALK_AFTER_INIT={int(args.walk_after_init)}")
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(args.lib)}\n")
        handle.write(f"read_slang -D SYNTHESIS --threads 1 {parameters} "
                     f"{' '.join(args.sources)} {args.harness} --top {TOP}\n")
        handle.write(f"hierarchy -top {TOP}\n")
        handle.write("proc\n")
        handle.write("flatten\n")
        handle.write("opt_clean\n")
        handle.write(f"write_json {os.path.join(folder, 'elaborated.json')}\n")
    log = os.path.join(folder, "elaborate.log")
    if execute(["yosys", "-q", "-l", log, script], os.path.join(folder, "elaborate.out"), 300):
        raise Failure(f"the harness was not elaborated ({log})")
    with open(os.path.join(folder, "elaborated.json")) as handle:
        return json.load(handle)["modules"][TOP]


def fresh_bit(module):
    if "next_bit" not in module:
        used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
        module["next_bit"] = max(used) + 1
    module["next_bit"] += 1
    return module["next_bit"] - 1


# A clock gate passes ENA or SE while the clock is low, so a register behind
# it loads at a rising edge when that OR is high. Each such register becomes
# an enabled register on the clock, which the prover's single step models.
def open_clock_gates(module):
    clock = module["ports"][CLOCK]["bits"]
    enables = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        if pins["CLK"] != clock:
            raise Failure(f"clock gate {name} is not on {CLOCK}")
        enable = [fresh_bit(module)]
        module["cells"][f"{name}.enable"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {key: format(value, "032b") for key, value in
                           {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1}.items()},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": enable},
        }
        enables[pins["GCLK"][0]] = enable
        del module["cells"][name]

    registers = 0
    for name, cell in module["cells"].items():
        pins = cell["connections"]
        is_register = cell["type"] in ("$dff", "$dffe", "$adff", "$sdff", "$aldff", "$dffsr", "$dlatch", "$ff")
        for pin, bits in pins.items():
            if cell["port_directions"].get(pin) == "input" and set(bits) & set(enables):
                if not (is_register and pin == "CLK"):
                    raise Failure(f"gated clock read as data by {name}")
        if not is_register:
            continue
        if cell["type"] != "$dff" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            raise Failure(f"register {name} is a {cell['type']}, which the step does not model")
        if pins["CLK"] == clock:
            continue
        if pins["CLK"][0] not in enables:
            raise Failure(f"register {name} has a clock of its own")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = enables[pins["CLK"][0]]
        pins["CLK"] = clock
        registers += 1
    return len(enables), registers


# The way macros are cut out. Their read data is left undriven and becomes a
# free input in every cycle, which covers whatever the macros could hold.
def cut_macros(module):
    macros = [name for name, cell in module["cells"].items() if cell["type"] == MACRO]
    if len(macros) != 4:
        raise Failure(f"expected four {MACRO} macros, found {len(macros)}")
    for name in macros:
        del module["cells"][name]
    unknown = sorted({cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")})
    if unknown:
        raise Failure(f"cells left without a model: {', '.join(unknown)}")


def cut_signals(module):
    for name in CUTS:
        net = module["netnames"].get(name)
        if net is None:
            raise Failure(f"no signal {name} to cut")
        bits = set(net["bits"])
        if not all(isinstance(bit, int) for bit in bits):
            raise Failure(f"{name} has constant bits")
        drivers = 0
        for cell in module["cells"].values():
            for pin, connected in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output" and bits & set(connected):
                    cell["connections"][pin] = [fresh_bit(module) if bit in bits else bit for bit in connected]
                    drivers += 1
        if drivers == 0:
            raise Failure(f"{name} has no driver to cut")


# ABC's dprove runs BMC, induction, interpolation and PDR on the model in
# turn, and PDR gets what is left of the budget.
def write_model(run, args):
    folder = run.folder
    script = os.path.join(folder, "model.ys")
    with open(script, "w") as handle:
        handle.write("read_json step.json\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write(f"prep -top {TOP}\n")
        handle.write("chformal -lower\n")
        handle.write("async2sync\n")
        handle.write("formalff -clk2ff -ff2anyinit\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write("select -assert-count 1 t:$assert\n")
        handle.write("opt -fast\n")
        handle.write("techmap\n")
        handle.write("opt -fast\n")
        handle.write("simplemap\n")
        handle.write("dffunmap\n")
        handle.write("aigmap\n")
        handle.write("opt_clean\n")
        handle.write("write_aiger -zinit -map model.aim model.aig\n")
    if execute(["yosys", "-q", "-l", "model.log", "model.ys"], os.path.join(folder, "model.out"), 300, cwd=folder):
        raise Failure(f"no model for the prover ({folder}/model.log)")
    return ["yosys-abc", "-c", f"read_aiger model.aig; print_stats; fold; strash; dprove -T {args.budget}"]


# k-induction: the bound with its asserted invariants holds for the first
# DEPTH cycles, and holds after any DEPTH cycles in which it held. The base
# case and the step run as two processes.
def write_induction(run, args):
    with open(os.path.join(run.folder, "induction.sby"), "w") as handle:
        handle.write("[options]\n")
        handle.write("mode prove\n")
        handle.write(f"depth {args.induction}\n")
        handle.write(f"timeout {args.budget}\n")
        handle.write("\n[engines]\n")
        handle.write("smtbmc yices\n")
        handle.write("\n[script]\n")
        handle.write("read_json step.json\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write(f"prep -top {TOP}\n")
        handle.write("\n[files]\n")
        handle.write("step.json\n")
    return ["sby", "-f", "induction.sby"]


# BMC looks for a counterexample with every assumption, so that what it
# finds can happen in the block, and leaves a trace of every signal.
def write_search(run, args):
    with open(os.path.join(run.folder, "task.sby"), "w") as handle:
        handle.write("[options]\n")
        handle.write("mode bmc\n")
        handle.write(f"depth {args.depth}\n")
        handle.write(f"timeout {args.budget}\n")
        handle.write("\n[engines]\n")
        handle.write("abc bmc3\n")
        handle.write("\n[script]\n")
        handle.write("read_json step.json\n")
        handle.write("setundef -undriven -anyseq\n")
        handle.write(f"prep -top {TOP}\n")
        handle.write("\n[files]\n")
        handle.write("step.json\n")
    return ["sby", "-f", "task.sby"]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_vcd(path):
    names = {}
    scopes = []
    steps = []
    values = {}
    with open(path) as handle:
        tokens = handle.read().split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            scopes.append(tokens[index + 2])
            index = tokens.index("$end", index) + 1
        elif token == "$upscope":
            scopes.pop()
            index = tokens.index("$end", index) + 1
        elif token == "$var":
            code, name = tokens[index + 3], tokens[index + 4]
            names.setdefault(code, []).append(".".join(scopes[1:] + [name]).replace("\\", ""))
            index = tokens.index("$end", index) + 1
        elif token in ("$dumpvars", "$end"):
            index += 1
        elif token.startswith("$"):
            index = tokens.index("$end", index) + 1
        elif token.startswith("#"):
            if int(token[1:]) % 10 == 0 and values:
                steps.append(dict(values))
            index += 1
        elif token[0] in "bB":
            values[tokens[index + 1]] = token[1:]
            index += 2
        else:
            values[token[1:]] = token[0]
            index += 1
    steps.append(dict(values))
    return [{name: bits for code, bits in step.items() for name in names.get(code, [])} for step in steps]


def value(cycle, name):
    bits = cycle.get(name)
    if bits is None or re.search(r"[xXzZ]", bits):
        return None
    return int(bits, 2)


def row(cycle, number):
    def flag(name):
        return value(cycle, name) == 1

    def number_of(name):
        found = value(cycle, name)
        return "?" if found is None else str(found)

    snoop = "-"
    if flag("snoop_valid"):
        snoop = f"{value(cycle, 'snoop_line') & 0xff:02x}{SNOOP_TYPES[value(cycle, 'snoop_type')]}"
    update = "-"
    if flag("update_valid"):
        update = ("r" if flag("update_release") else "a") + ("d" if flag("update_drop") else "")
    push = value(cycle, "u_filter.wq_push_mask")
    stages = [KINDS[value(cycle, f"u_filter.{stage}_kind")] if flag(f"u_filter.{stage}_valid") else "-"
              for stage in ("s1", "s2")]
    slot = "-"
    for name in SLOTS:
        if flag(f"u_filter.grant_{name}"):
            slot = name
    return [
        str(number),
        "1" if flag("core_reset") else "-",
        "1" if flag("init_done") else "-",
        snoop,
        "t" if flag("snoop_take") else "-",
        ("a" if flag("place_take_alloc") else "") + ("r" if flag("place_take_release") else "") or "-",
        update,
        f"{number_of('bi_free_count')}/{number_of('bi_walk_count')}",
        "s" if flag("walk_start") else ("b" if flag("walk_busy") else "-"),
        f"{value(cycle, 'sf_req_row'):02x}" if flag("sf_req_valid") else "-",
        f"{push:x}" if push else "-",
        number_of("u_filter.wq_count"),
        stages[0],
        stages[1],
        slot,
        number_of("u_filter.walk_owed"),
        number_of("u_filter.update_owed"),
        number_of("ring_wait_cycles"),
    ]


def table(trace, first, last):
    rows = [row(trace[cycle], cycle) for cycle in range(first, last + 1)]
    widths = [max(len(heading), *(len(cells[column]) for cells in rows)) for column, heading in enumerate(HEADINGS)]
    lines = ["  ".join(heading.rjust(width) for heading, width in zip(HEADINGS, widths))]
    lines += ["  ".join(cell.rjust(width) for cell, width in zip(cells, widths)) for cells in rows]
    return lines


# The printed part starts four cycles before the property's counter last
# stood at zero, and the whole trace goes to a file beside it.
def show_trace(run, step, log):
    vcd = os.path.join(run.folder, "task", "engine_0", "trace.vcd")
    if step is None or not os.path.exists(vcd):
        raise Failure(f"no counterexample trace in {run.folder}")
    trace = read_vcd(vcd)
    if step >= len(trace):
        raise Failure(f"the trace in {vcd} has no cycle {step}")
    with open(os.path.join(run.folder, "trace.txt"), "w") as handle:
        handle.write("\n".join(LEGEND + [""] + table(trace, 0, step)) + "\n")
    if not log.legend:
        for line in LEGEND:
            log(f"    {line}")
        log.legend = True
    first = max(0, step - 8)
    if run.counter is not None:
        quiet = [cycle for cycle in range(step) if value(trace[cycle], run.counter) == 0]
        if quiet:
            first = max(0, quiet[-1] - 4)
    log(f"    cycles {first} to {step} of {run.folder}/trace.txt:")
    for line in table(trace, first, step):
        log(f"      {line}")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, claim, engine, exact, args):
        self.claim = claim
        self.engine = engine
        self.exact = exact
        self.bound = claim.bound
        self.number, _, self.counter = PROPERTIES[claim.name]
        kind = "exact" if exact else "loose"
        self.folder = os.path.join(args.out, f"{claim.name}_{claim.bound}_{engine}_{kind}")
        self.process = None
        self.started = None
        self.verdict = None
        self.step = None
        self.seconds = 0.0

    def describe(self, depth):
        name = f"{self.engine}{'' if self.exact else ' without tracker and ring spacing'}"
        if self.engine == "search" and self.verdict == "PASS":
            return f"{name} found none in {depth} cycles"
        return f"{name} {self.verdict}"

    def start(self, args):
        os.makedirs(self.folder, exist_ok=True)
        self.started = time.time()
        module = elaborate(self, args)
        open_clock_gates(module)
        cut_macros(module)
        cut_signals(module)
        module.pop("next_bit", None)
        with open(os.path.join(self.folder, "step.json"), "w") as handle:
            json.dump({"creator": "arbiter_proof.py", "modules": {TOP: module}}, handle)
        if self.engine == "proof":
            command = write_model(self, args)
        elif self.engine == "induction":
            command = write_induction(self, args)
        else:
            command = write_search(self, args)
        self.output = open(os.path.join(self.folder, f"{self.engine}.log"), "w")
        try:
            self.process = subprocess.Popen(command, cwd=self.folder, stdout=self.output, stderr=subprocess.STDOUT,
                                            start_new_session=True, env=dict(os.environ, YOSYS_MAX_THREADS="1"))
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")

    # The run's own process group is ended, which takes ABC with it.
    def stop(self, verdict):
        if self.process is not None and self.process.poll() is None:
            os.killpg(self.process.pid, signal.SIGTERM)
            self.process.wait()
        self.seconds = time.time() - self.started
        self.verdict = verdict

    def finish(self):
        self.seconds = time.time() - self.started
        self.output.close()
        if self.engine == "proof":
            text = open(os.path.join(self.folder, "proof.log")).read()
            found = re.search(r"Networks are (not equivalent|equivalent|undecided)", text, re.I)
            if found is None:
                raise Failure(f"the prover gave no verdict ({self.folder}/proof.log)")
            self.verdict = {"equivalent": "PASS", "not equivalent": "FAIL"}.get(found.group(1).lower(), "UNKNOWN")
            return
        if self.engine == "induction":
            logfile = os.path.join(self.folder, "induction", "logfile.txt")
            text = open(logfile).read() if os.path.exists(logfile) else ""
            done = re.search(r"DONE \((\w+), rc=\d+\)", text)
            if done is None:
                raise Failure(f"the induction gave no verdict ({self.folder}/induction.log)")
            self.verdict = done.group(1)
            return
        logfile = os.path.join(self.folder, "task", "logfile.txt")
        text = open(logfile).read() if os.path.exists(logfile) else ""
        done = re.search(r"DONE \((\w+), rc=\d+\)", text)
        if done is None:
            raise Failure(f"the search gave no verdict ({self.folder}/search.log)")
        self.verdict = done.group(1)
        step = re.search(r"failed assertion .* step (\d+)", text)
        self.step = int(step.group(1)) if step else None


class Claim:
    def __init__(self, name, bound, holds):
        self.name = name
        self.bound = bound
        self.holds = holds
        self.runs = []
        self.outcome = None

    def title(self):
        if self.name == "lone":
            return "a lone snoop loses one slot at most"
        return f"{PROPERTIES[self.name][1]} <= {self.bound}"


# A counterexample of the search refutes a bound. A proof settles it, and
# one without the tracker and ring-spacing assumptions is waited for, since
# it says more.
def settle(claim):
    search = [run for run in claim.runs if run.engine == "search"]
    proofs = [run for run in claim.runs if run.engine in ("proof", "induction")]
    if search and search[0].verdict == "FAIL":
        return "FALSE", search[0]
    passed = [run for run in proofs if run.verdict == "PASS"]
    loose = [run for run in proofs if not run.exact]
    if passed and (not loose or any(run.verdict == "PASS" for run in loose)
                   or all(run.verdict is not None for run in loose)):
        return "TRUE", min(passed, key=lambda run: run.exact)
    if all(run.verdict is not None for run in claim.runs):
        return "OPEN", None
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--bound", action="append", default=[], help="walk=K, update=K, ring=K or write=K")
    parser.add_argument("--lone", action="store_true")
    parser.add_argument("--walk-after-init", action="store_true")
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--depth", type=int, default=80)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--induction", type=int, default=0, help="depth of k-induction, 0 for none")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log = Log(os.path.join(args.out, "verdict.txt"))
    started = time.time()

    missing = [path for path in args.sources + [args.harness] + args.lib if not os.path.exists(path)]
    if missing:
        log(f"arbiter_proof: FAIL missing {' '.join(missing)}")
        return 2
    if len([path for path in args.sources if os.path.basename(path) == SOURCE]) != 1:
        log(f"arbiter_proof: FAIL {SOURCE} is not among the sources")
        return 2

    # Each bound must hold, and the next smaller one must fail. Every bound is
    # searched for a counterexample while it is proved, and the first answer
    # ends the other runs.
    claims = []
    for item in args.bound:
        name, _, bound = item.partition("=")
        limit = 256 if name in ("ring", "write") else 8
        if name not in PROPERTIES or name == "lone" or not bound.isdigit() or not 0 < int(bound) < limit:
            log(f"arbiter_proof: FAIL bad bound '{item}'")
            return 2
        claims.append(Claim(name, int(bound), True))
        claims.append(Claim(name, int(bound) - 1, False))
    if args.lone:
        claims.append(Claim("lone", 0, True))
    if not claims:
        log("arbiter_proof: FAIL nothing to prove")
        return 2
    waiting = []
    for claim in claims:
        claim.runs = [Run(claim, "search", True, args), Run(claim, "proof", False, args),
                      Run(claim, "proof", True, args)]
        if args.induction and claim.holds:
            claim.runs[1:1] = [Run(claim, "induction", False, args), Run(claim, "induction", True, args)]
        waiting += claim.runs

    walks = "walks start after initialization" if args.walk_after_init else "walks start at any time"
    log(f"arbiter_proof: {len(waiting)} runs of {args.budget} s at most, {args.threads} at a time, {walks}")
    running = []
    try:
        while waiting or running:
            while waiting and len(running) < args.threads:
                run = waiting.pop(0)
                if run.claim.outcome is not None or (run.engine == "search" and any(
                        other.verdict == "PASS" for other in run.claim.runs)):
                    run.verdict = "SKIPPED"
                    continue
                run.start(args)
                running.append(run)
            time.sleep(1)
            for run in list(running):
                if run not in running:
                    continue
                if run.process.poll() is None and time.time() - run.started < args.budget + 60:
                    continue
                running.remove(run)
                if run.process.poll() is None:
                    run.stop("TIMEOUT")
                else:
                    run.finish()
                log(f"  {run.claim.title()}: {run.describe(args.depth)} ({run.seconds:.0f} s)")
                outcome, deciding = settle(run.claim)
                if outcome is None:
                    if run.verdict == "PASS":
                        for other in run.claim.runs:
                            if other.engine == "search" and other in running:
                                other.stop("STOPPED")
                                running.remove(other)
                    continue
                run.claim.outcome = (outcome, deciding)
                for other in run.claim.runs:
                    if other in running:
                        other.stop("STOPPED")
                        running.remove(other)
                if outcome == "FALSE":
                    show_trace(deciding, deciding.step, log)
    except Failure as error:
        log(f"arbiter_proof: FAIL {error}")
        return 2
    finally:
        for run in running:
            run.stop("STOPPED")

    status = 0
    for claim in claims:
        outcome, deciding = claim.outcome or ("OPEN", None)
        seconds = f"{deciding.seconds:.0f} s" if deciding else "no answer"
        if outcome == "TRUE" and claim.holds:
            given = "every interface assumption" if deciding.exact else "tracker counts and ring spacing left free"
            log(f"arbiter_proof: PROVED {claim.title()} with {given} ({seconds})")
        elif outcome == "FALSE" and not claim.holds:
            log(f"arbiter_proof: REFUTED {claim.title()} at cycle {deciding.step} ({seconds})")
        elif outcome == "FALSE":
            log(f"arbiter_proof: NOT PROVED {claim.title()}, it fails at cycle {deciding.step} ({seconds})")
            status = max(status, 1)
        elif outcome == "TRUE":
            log(f"arbiter_proof: NOT PROVED {claim.title()} holds, so the bound above it is not the smallest "
                f"({seconds})")
            status = max(status, 1)
        else:
            verdicts = ", ".join(run.describe(args.depth) for run in claim.runs)
            log(f"arbiter_proof: FAIL no answer for {claim.title()} ({verdicts})")
            status = 2
    log(f"arbiter_proof: {'PASS' if status == 0 else 'FAIL'} ({time.time() - started:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
