# dap: coherent I/O device-assignment partitioner

`dap` splits the root ports and memory of a partitioned server I/O hub among up
to 16 domains. Each root-port request is looked up in a device table and a
domain address map, forwarded to the coherent fabric tagged with its domain,
and held in an 80-entry conflict tracker until its completion returns.
Failing requests get a 32-bit reject. A 4-way, 256-set snoop filter answers
the home agent's snoops, a move engine reassigns one device to another domain
while traffic runs, and a 32-bit register ring on its own clock loads the
tables. The block is one flat level in ASAP7 at an 800 MHz core clock, with
seven SRAM macros and RVT and LVT cells only. Release 2.0 is a speed grade
of the same function at a 1 GHz core clock, laid out afresh in the same
outline and pins.

![Routed layout of release 1.2: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_layout.png)

This is release 1.2 (`doc/release.rst`), the second functional ECO of the
block in chip integration, on the routed database of release 1.1. It makes
the flush walk keep every slot that it earns while updates, forced writes,
back-invalidate room and ring accesses compete (release 1.1 dropped some,
243 slots in 1,000 with the update queues competing), bounds the wait of a
ring access to a filter way under a snoop every cycle (release 1.1 never
answered it), serves the two update queues in turn, and keeps four
back-invalidate entries free of allocations while the walk runs, which
closes a case in which victims held a move for ever (RV-21, also in release
1.1). The RTL and testbench of release 1.0 stay frozen at commit 4811baa,
the patches of release 1.1 in `eco/` stay as released, and release 1.2 is
the patch pair in `eco2/`, applied after them, with ten new registers. The
layout is the routed database of release 1.1 with the gate-level change
applied at the slot grants (run record `runs/eco2_function.rst`).

Release 1.2 is signed off. In a fresh clone of commit f98c755 with an empty
build folder and the lock beside it, `make signoff` rebuilt releases 1.0, 1.1 and 1.2 to GDS with
final DEFs byte-identical to the working build's, and gave `SIGNOFF PASS dap:
29 passed`, `SIGNOFF PASS dap_eco: 30 passed` and `SIGNOFF PASS dap_eco2: 30
passed` with every own check passing (clock-path slew of release 1.2 57.3 ps
at SS), and exited 0.
`signoff run --release` in that clone gave `SIGNOFF PASS dap: 29 passed`,
`SIGNOFF PASS dap_eco: 30 passed` and `SIGNOFF PASS dap_eco2: 30 passed`,
each with the record check passing. In the working build of the same
commit, `signoff run signoff/dap_eco2.toml --record` gave
`SIGNOFF PASS dap_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`
and wrote the figures of release 1.2 to `runs/signoff.csv` (run record
`runs/release_1_2.rst`). The own checks of release 1.2 cover clock-path
slew at every pin of the trees (57.3 ps at SS, limit 60), scan shift
through all nine chains, reset, threshold mix and the frozen exceptions
with their bad cases. The first layout of release 1.2 (commit 3e04eec) had missed the
clock-path slew at SS with 62.7 ps after four trials; the ECO now swaps
the drivers of three clock nets that its routing had lengthened to their
LVT twins and runs the timing ECO stage a second time (run record
`runs/eco2_function.rst`). The frozen check compares the ECO with the
routed database of release 1.1: ports, pins, pin order, outline, clock tree
and the place of every cell are kept, except 1,755 cells listed with their
reasons in `signoff/dap_eco2.frozen.toml` (the gates that the patch
removed, the release cells that the timing ECO moved, the ten new registers
as new sinks of the tree, the resized S2 clock gate and the three clock
drivers in LVT); the ECO added 2,559 cells, removed 1,734, resized 165,
moved 4 and rerouted 8,593 nets.

Release 2.0 (`doc/release.rst`) is the 1 GHz speed grade: the function of
release 1.2 at a 1.0 ns core clock, synthesized, placed and routed afresh in
the die and with the pins of release 1.2, so that it drops into the same
slot of the hub. Its RTL is release 1.2's with the grade's own patch in
`grade/`, which registers the snoop and fabric pins, the slot grant ahead of
the way macros and the reject, at one more cycle of snoop latency (6, the
bound) and one more request entry (`doc/grade.rst`). Its layout runs the
stage scripts of release 1.0 with settings of its own
(`doc/grade_layout.rst`). Release 2.0 is not signed off. In the working
build of commit 370533f, `signoff run signoff/dap_1g.toml --record` gave
`SIGNOFF OPEN dap_1g (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults, record`, with every failing item on the pending list (`signoff/pending`)
and its cause. The testbench of release 1.2, which the grade keeps
unchanged, fails its snoop_storm run at 1.0 ns on a set-up check of its own,
on the RTL of release 1.2 as well (RV-39), so coverage, mutants, that run on
the netlists and the walk, update and ring figures stay open. The test
watches for the walk's first back-invalidate only after the ring answer of
the move's register write, about 80 ns, and at 1.0 ns the walk gets there
first, so its allocations are queued late. A copy of the testbench with only
that write moved beside the watch passes at 1.0 ns with walk 250 and 250,
updates 125 and ring wait 45 (`make grade-storm`), and the sign-off
command's function checks pass on it in a diagnostic run (`make
grade-storm-signoff`). The locked run stays the sign-off's miss. Every other
check passes. The layout meets 1.0 ns at every corner: the 55 snoop capture
registers, which missed setup at SS by 19.6 ps in the first recorded
layout, take their clock about 26 ps ahead of the tree, which saves one
hold buffer on each capture path (run record `runs/grade_capture_lead.rst`).
Its margins are thin (4.6 ps of setup at SS, 1.8 ps of hold at FF, port
registers 29.0 ps from the mean clock arrival, within the target of 30 ps
and the sign-off limit of 50 ps). Releases 1.0,
1.1 and 1.2 rebuild unchanged: with every flow edit of the grade in place,
rebuilds in the working build gave final DEFs whose sha256 begin
5ea5d70550f4ec2c, 6602e8437d924802 and d8ee4034c3c1c07e, those of commit
2b843ea, and `signoff run --release` passed on all three again. In a fresh
clone of commit 00560ed with an empty build folder and the lock beside it,
`make signoff` rebuilt all four layouts (the same four final DEFs as the
working build) and gave `SIGNOFF PASS` for dap (29) and dap_eco (30) and
`SIGNOFF OPEN dap_1g (not signed off): 25 passed; open: bench, coverage,
mutants, gatesim, goals`, with the record check passing and every own check
passing. Its sign-off of dap_eco2 was ended by the kernel's out-of-memory
killer while two release runs shared the machine, so `make signoff` exited
2; run again alone in that clone it gave `SIGNOFF PASS dap_eco2: 30
passed` and its own checks passed, and `signoff run --release` there gave
`SIGNOFF PASS` for dap_eco2 (30), dap_eco (30) and dap (29) (run record
`runs/release_2_0.rst`, section 11).

## Targets and measured results

Every figure of release 2.0 below comes from the sign-off run with
`--record` of commit 370533f in the working build and the grade's own
checks in the same build (run records `runs/grade_capture_lead.rst` and
`runs/release_2_0.rst`), the bench runs
of run record `runs/grade_rtl.rst` and the proofs that the row names. The
storm copy's figures (`make grade-storm`, `make grade-storm-signoff`) come
from commit 07bf9af on the layout of 370533f (run record
`runs/grade_rtl.rst`, section 8). Every
figure of release 1.2 comes from the sign-off run with `--record` of commit
f98c755 in the working build (run record `runs/release_1_2.rst`) unless the
row names another source. The figures of release 1.1 are in run record
`runs/release_1_1.rst`.

| Target | Specification | Release 2.0, 1 GHz | Release 1.2, 800 MHz |
|---|---|---|---|
| Walk slots in 1,000, snoop every cycle, update queues competing | one in four (goal: at least 250) | locked testbench: not measured at 1.0 ns, snoop_storm stops at its set-up check (RV-39); storm copy at 1.0 ns: 250, seeds 1 to 3 | 250 (bench run snoop_storm) |
| Walk slots in 1,000, snoops alone | one in four (goal: at least 250) | locked testbench: not measured at 1.0 ns (RV-39); storm copy at 1.0 ns: 250 | 250 |
| Update slots in 1,000 in the same window | one in eight (goal: at least 125) | locked testbench: not measured at 1.0 ns (RV-39), 122 printed by the run that fails its set-up; storm copy at 1.0 ns: 125 (24 release and 24 allocation updates in 384 cycles) | 125 (24 release and 24 allocation updates in 384 cycles) |
| Ring access to a filter way, answer under load | at most 48 cycles (interface, section 7; goal and the testbench's limit) | 45 cycles printed by the same run and by the storm copy; at most 50 derived for 1 GHz (interface, grade section) | 36 cycles, 7 accesses |
| Ring access wait in the filter, from arrival | at most 14 cycles (specification, section 16) | 14 proved by k-induction over 20 cycles with the write queue's pointers and the filter's wait count asserted beside it, 13 refuted (commit 249e4fd); at most 14 in the filter bench (`make grade-arbiter-proof`, `make grade-filter-harness`) | proved (`make arbiter-proof`), at most 12 in the filter bench |
| Owed earned slots | counts stop at six, no slot dropped | proved at most six, five refuted | proved at most six; the filter bench saw four |
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) | 1,000 (0 retries, 0 victims) |
| Snoop response latency, uncontended | at most 6 cycles (goal: 5) | 6 (bench run); every lone snoop within 6 in the filter bench | 5 bench run; at most 6 in the filter bench, 15 for a snoop held by a due ring access |
| Move under the workload | derived in the specification | 1,080 cycles | 1,120 cycles |
| Setup, every mode and corner | 800 MHz core (1.2) or 1 GHz (2.0), 200 MHz ring, 100 MHz shift | worst +4.6 ps (func, SS); +49.0 ps at TT, +70.9 ps at FF | worst +26.2 ps (func, SS) |
| Hold, every mode and corner | met, also at FF | worst +1.8 ps (FF) | worst +6.3 ps (FF) |
| Port registers against the mean clock arrival | within 30 ps | 29.0 ps (clk, the snoop capture registers, clocked ahead on purpose) | 16.5 ps (clk, SS) |
| Clock-path slew, every pin of the trees | at most 60 ps at every corner and mode | 51.7 ps at SS at a macro clock buffer input (own check); 41.1 ps at TT; 30.7 ps at register pins (sign-off) | 57.3 ps at SS at a leaf input of the S2 clock gate (own check); 42.4 ps at TT; 33.6 ps at register pins (sign-off) |
| Static IR drop per rail at SS | at most 3% (macros at 6 and 4 mW; 7.5 and 5 mW at 1 GHz) | 2.79% on VDD, 2.13% on VSS | 2.24% on the worst rail |
| Outline | 233.712 by 120.960 um die (goal at most 28,270 um2) | 28,269.8 um2, the die and the 510 signal pins of release 1.2 (sign-off frozen check; own pin check of the hand-off LEF) | 28,269.8 um2, unchanged |
| SLVT instances | none | 0 | 0 |
| RVT share of instances | at least 30% | 86.6% synthesized, 75.9% routed | 93.6% synthesized, 92.4% routed |
| Instances | about 50,000 | 53,100 synthesized standard cells (12,080 flops) | 51,209 synthesized standard cells |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS 7 of 7 | 0 judged markers, LVS 7 of 7 |
| Equivalence | layout equal to the synthesis of its RTL | layout equal to its synthesis (sign-off equiv and rtl); placed netlist equal to the grade's RTL (`make grade-ci-flow`, CI) | the ECO equal to the synthesis of the patched RTL of 1.2 (sign-off equiv and rtl) |
| Frozen against the release before | ports, pins, outline, placement, clock tree kept (ECOs); ports, pins and outline (grade) | a new layout; ports, pins, pin order and outline held to release 1.2 | pass against 1.1, 1,755 exceptions with reasons |
| Coverage | 90% of lines and branches | not measured by sign-off at 1.0 ns (RV-39); 99.6% lines, 98.9% branches with the storm copy at 1.0 ns (diagnostic run) | 99.5% lines, 98.8% branches |
| Mutants | 26 of 30, 14 of 20 in control | not measured by sign-off at 1.0 ns (RV-39); with the storm copy at 1.0 ns 27 of 30 (26 by the testbench alone), 20 of 20 (diagnostic run); survivor 6 proved equivalent after reset | 28 of 30 with the ring copy bench, 27 by the testbench alone, 20 of 20 (`signoff run --only mutants`, run record `runs/mutants_1_2.rst`) |
| Scan shift through every chain | all 9 chains | pass, 9 chains, 12,080 flops (own check) | pass (own check on the final netlist) |
| Protocol models | pass, each under five minutes | not run for the grade | pass, 5 runs, pipeline_ring new (`make model`, run of the models of 1.2) |

Power at SS on the workload is 59.3 mW in release 1.2, 50.2 mW of it in the
macros (59.1 mW in release 1.1). Release 2.0 takes 74.2 mW at 1 GHz, 62.4 mW
of it in the macros.

The size of the block is the synthesized count. The cells that the layout adds
are implementation cells, counted beside it in the table below.

| Cells | Release 1.2 | Release 1.1 |
|---|---|---|
| Synthesized standard cells | 51,209 (11,531 flops), and 7 macros | 50,372 |
| Registers added by the ECO | 10 (walk_owed, update_owed, ring_wait, update_turn); walk_token and update_token removed | none |
| Gates added by the functional patch | 1,405 (1,634 removed), against 1,460 gates of changed logic | 1,443 (1,590 removed) |
| Cells added by the repair of the new logic | 1,139 | 882 |
| Cells swapped to LVT by the ECO | 146 on paths and 3 clock drivers, and the S2 clock gate one size up | none |

## Closed and open

Closed in release 1.2: the walk's slots with the update queues competing
(RV-15: 250 slots in 1,000 by the bench figure, 243 on the RTL of release
1.1), the ring access that was never answered under a snoop every cycle
(RV-18: 36 cycles by the bench figure, proved within 14 cycles of waiting in
the filter), allocations held back by a stream of releases (both queues now
served in turn), a walk held for ever by victim allocations (RV-21, filter
phase victim_walk), and the owed counts that a proof showed wrapping (RV-35).
The walk's back-invalidate bound was derived too short and is corrected
(RV-33). The review of the new rules is RV-21 to RV-36 in the design review.
The clock-path slew at SS, over its limit in the first sign-off of release
1.2 (62.7 ps), is closed at 57.3 ps (run record eco2_function). Nothing is
pending in `signoff/` for release 1.2; open are the weaknesses below.

Release 2.0 closes the grade's review findings RV-37 (a due ring access
starved while its set's last write stood in the issue stage), RV-40 and
RV-41 (the write load count and the figures of the specification's
section 16 restated) and RV-49 (reads past the end of the five-place write
queue, which left equivalence undecided). Open, each on the pending list:
the snoop_storm run of the locked testbench at 1.0 ns (RV-39) with the
coverage, mutant, netlist and goal items that rest on it. The lock is
taken to misstate what can be met at 1.0 ns, because the run's set-up
depends on the testbench's own wait for a ring answer at the fixed 5 ns
ring clock, and its copy without that wait passes every function check at
1.0 ns. Setup at the
snoop capture registers, missed by 19.6 ps in the first recorded layout, is
met since commit 370533f. The ring wait bound of the grade's filter (14
cycles), left open by the prover's engines, is proved by k-induction since
commit 249e4fd (RV-50).

## Known weaknesses

These were found by probes, by the tests, by review, by the proof or by
reasoning, and are not hidden by any figure above.

- The fakeram macros have typical timing views only, so slacks that end at a
  macro, macro power, leakage and IR drop are estimates.
- The ECO is as large as the logic that changes, not smaller than that of
  release 1.1: the routed netlist built the slot's line, set and way enables
  and the queues' read from the old arbiter's terms, not from the grant nets,
  so 115 ends are rebuilt with their queue reads (run record eco2_function).
- The new logic is deep (the slot grants feed the owed counts and the walk's
  state), and setup was closed by swapping the cells of the near-critical
  paths to LVT after routing, picked on global-route estimates since the
  stage does not read its extraction back there (run record
  eco2_function).
- The clock-path slew was closed by one size up of the S2 clock gate and
  LVT twins of three clock drivers, after the ECO's routing had lengthened
  their nets; the worst pin reads 57.3 ps at SS, 2.7 ps under the limit,
  behind a driver with no LVT twin left. The router still moves release
  nets beside the ECO's wires (1,254 and 982 in the two timing ECO rounds),
  and a second round of the timing ECO stage was needed for one net that
  the first round's router moved past the slew limit.
- Under traffic beyond the slot budget (a snoop every cycle that writes, a
  walk owed two slots, ring accesses back to back) the updates get no slot
  until the walk ends (RV-36), and a count at six earns no more, so the
  share of the walk or the updates falls rather than a slot being dropped.
- After a due ring access empties the write queue, the walk can meet its
  back-invalidate limit for a cycle and earn nothing in it, so with ring
  accesses inside the bench's window the walk took 249 slots in 1,000 (RV-34,
  open). The bench keeps its ring accesses out of the share window.
- A snoop with no contention whose set a due ring access holds waits for it,
  up to 15 cycles. The requirement names no such exception, so the bound of
  6 holds only for snoops of other sets.
- A ring access that arrives during the filter's initialization waits for
  its end, 256 cycles after core reset, and the proof counts from there.
- The proof of the arbiter leaves the filter's inputs free within the rules
  of its ports, with the way macros cut out, one-cycle resets allowed and
  scan mode left out (run record arbiter_proof).
- The Liberty views' clock-to-output arcs carry no OCV derate, while their
  setup and hold arcs do (integration notes, Hand-off views).
- Eight hold-buffer headers cover a little under half of a typical move of
  about 1,100 cycles, so about ten of the moving device's requests per move
  are retried. The bench's move phases are seen through 64-cycle polls.
- The move's drain waits for every RD, WR, RDS and RDO entry busy at its start,
  of any device, so a fabric that holds one completion holds the move.
- The tree builder's 788 copies of clock gates are LVT and give most of the
  LVT leakage at SS (threshold voltage report). Copies in RVT were not tried.
- The snoop compare against a back-invalidate allocated at the previous edge
  is tested by a sweep of snoop arrivals around an eviction. The DR-16 check
  was never seen to fail.
- The protocol models are cut down (`models/README.rst`), and the pipeline
  model holds neither the walk nor the earned slots, which the proof covers.
- The sign-off mutant run still counts mutant 30 as a survivor, since the
  proof is the project's own (run record mutant_proof). In release 1.2 it is
  survivor 31, beside survivor 24 (an earned update slot that takes a lone
  snoop's slot), which the filter bench and the arbiter's proof catch
  (`make lone-snoop-case`) but no bench of the block's top does, because
  the ports do not show which kind of slot the snoop lost (run record
  mutants_1_2).

- Release 2.0: the locked testbench cannot pass at 1.0 ns (RV-39), so
  the grade's coverage, mutants and walk, update and ring figures at 1.0 ns
  come only from a copy of the testbench whose move's register write runs
  beside the walk's watch, in a diagnostic run that signs nothing off.
- Release 2.0: the snoop capture registers have 150 ps of the cycle, and
  no cell chain fits both the setup window at SS and the hold window at FF
  under the 5% derates on a tree of about 250 ps while they are clocked at
  the mean arrival. They are clocked about 26 ps ahead of it instead, which
  leaves thin margins at sign-off: 4.6 ps of setup at SS, 1.8 ps of hold at
  FF and 1.0 ps under the 30 ps target for port registers. Any change of the
  grade's RTL or settings has to pass sign-off's slack and clock checks
  again. The worst hold path runs from a snoop request pin
  (snp_req_data[36]) into its capture register, so the hub's top must meet
  the inputs' hold figures of the grade's views with its own minimum input
  delays, with no more than 1.8 ps to spare at the block's budget. A hand-built low-latency trunk and a wire detour as hold delay were
  not tried (run records grade_snoop_window and grade_capture_lead).
- Release 2.0: the ring wait of 14 cycles in the filter is proved only by
  k-induction with four facts of the reachable states asserted beside it,
  under the harness's assumptions on the cut S3 decisions, and the prover's
  other engines still give no answer. The answer bound of 50 cycles at the
  interface rests on it. The testbench's limit of 48 cycles holds in its
  run (45), but a worst case could exceed it.
- Release 2.0: power at SS is 74.2 mW against 59.3 mW in release 1.2, and
  62.4 mW of it is in the macros, whose views are typical only.
- Release 2.0: survivor 6 of the diagnostic mutant run is proved equivalent
  after reset by a proof of the write queue alone, with its clock gates cut
  (`make grade-write-queue-proof`), not by a test.

## Tools

The project needs the sign-off command `signoff`, which judges the block and
which the project never edits or wraps, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, rumur for `make model`, Yosys and its ABC for the
ECO's equivalence checks, the mutant proof and the arbiter's proof (with
SymbiYosys and, for the grade's k-induction, the SMT solver Yices), the SAT solver z3 for the ECO's simulation cases, `patch` for
the sources of releases 1.1 and 1.2, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. Everything that names those four tools lives in `tools/`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants on the RTL of release 1.0, then lock, design and bench on the patched sources of releases 1.1 and 1.2 and of the 1 GHz grade |
| `bash .ci/run` | Continuous integration: after a shared preparation step (`make ci-prepare`), side by side, the test command, the filter benches of releases 1.2 and 1.1 and the cases that fail the older filters, the bench of 1.2 failing on the RTL of 1.1, the ring copy and lone snoop cases, the grade's filter, write queue proof, storm copy, arbiter proof and their cases, and the flow through placement of release 1.0 and of the grade with their own checks, equivalence and the early sign-off; then the documents |
| `make place` | Library set, synthesis, floorplan, power grid, scan, placement and placed timing in both modes |
| `make ci-flow` | `make place` plus the floorplan and threshold checks, their bad cases, the early sign-off and equivalence |
| `make signoff` | Rebuilds release 1.0, the ECOs of releases 1.1 and 1.2 and the 1 GHz grade to GDS, in that order, and runs the sign-off command and the own checks on each |
| `make final` | Release 1.0: layout through detailed routing, the ECO stage, fill and the GDS |
| `make eco-sources`, `make eco-synth` | The patched sources of release 1.1 in `build/eco/src/`, and their synthesis |
| `make eco-patch` | The gate-level change, proved equal to the synthesis of the patched RTL |
| `make eco-final` | The functional patch on the routed database of release 1.0, the ECO stage, fill and the GDS of release 1.1 |
| `make eco-own-checks` | The own checks of the final layout on the ECO, and the frozen exceptions against the ECO's reports |
| `make eco-frozen` | Writes `signoff/dap_eco.frozen.toml` from the ECO's reports |
| `make eco2-sources`, `make eco2-synth` | The patched sources of release 1.2 in `build/eco2/src/` (the patches of 1.1, then those of `eco2/`), and their synthesis |
| `make eco2-patch` | The gate-level change of release 1.2 at the slot grants, proved equal to the synthesis of its RTL |
| `make eco2-final`, `make eco2-own-checks`, `make eco2-frozen` | The ECO of release 1.2 on the routed database of 1.1 to GDS, its own checks, and its frozen exceptions |
| `make eco2-bench-case` | The testbench of release 1.2 on the RTL of release 1.1, which must fail |
| `make arbiter-proof`, `make arbiter-proof-case` | Bounds of the slot arbiter of release 1.2 proved, and the proof failing on release 1.1 and on a bound one too small |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC per mode of release 1.2 in `build/eco2/dap/handoff/` and of the grade in `build/grade/dap/handoff/`, with the LEF and SDC checks, the port timing tables and the grade's pin check against release 1.2 |
| `make grade-sources`, `make grade-test` | The sources of the 1 GHz grade in `build/grade/src/` (the patches of 1.1, 1.2 and `grade/`), and their lock, design and bench |
| `make grade-place`, `make grade-ci-flow` | The grade's synthesis, floorplan in the die and pins of release 1.2, scan and placement, with placed slack by unit; then the floorplan and threshold checks, the early sign-off and equivalence |
| `make grade-final`, `make grade-own-checks`, `make grade-handoff` | The grade's layout to GDS, its own checks (clock slew and skew, scan, reset, threshold mix, pins), and its hand-off views |
| `make grade-filter-harness`, `make ring-round-case`, `make grade-arbiter-proof`, `make grade-arbiter-proof-case`, `make grade-write-queue-proof`, `make write-lookup-case`, `make update-behind-case` | The grade's filter bench, the ring round phase failing on the plan's first rule, the bounds of its arbiter (the ring bound by k-induction) and the ring bound failing on the plan's first rule, the proof of its write queue and its bad case, and mutant 24 failing the lone snoop's proof |
| `make grade-storm`, `make grade-storm-case`, `make grade-storm-signoff` | The grade's copy of the snoop_storm run with the move's register write beside the walk's watch, at 1.0 ns on seeds 1 to 3 and judged against the grade's bench goals; the same copy on the RTL of release 1.1 (must fail); and a diagnostic run of the sign-off command's function checks with that copy, which signs nothing off |
| `make grade-pins`, `make grade-picture` | Writes `grade/pins.txt` from the final DEF and hand-off LEF of release 1.2, and draws `doc/images/dap_1g_layout.png` |
| `make filter-harness`, `make filter-harness-eco`, `make filter-harness-case`, `make walk-slot-case`, `make victim-walk-case` | The snoop filter alone under random traffic and directed phases: release 1.2 and 1.1 (must pass), release 1.0 (must fail), the dropped-slot assertion and the victim stream on release 1.1 (must fail) |
| `make ring-copy`, `make ring-copy-case` | The ring copy bench on the sources of release 1.2, and on a copy with the first command word's clock gate enable inverted (must fail) |
| `make lone-snoop-case` | The filter bench and the proof of the lone snoop on a filter whose update slots take a lone snoop's slot (must fail) |
| `make port-path` | The worst fabric request path of the routed databases of releases 1.1 and 1.2 at SS |
| `make mutant-proof`, `make mutant-proof-eco`, `make mutant-proof-case` | Proof that mutant 30 is equivalent in the filter of release 1.0 and of release 1.1, and the same proof failing on a live mutant |
| `make vt-split` | Tables of the threshold voltage report from the netlists, the routed layout and the sign-off power |
| `make readme-picture` | Redraws `doc/images/dap_layout.png` from the final DEF |
| `make model` | The protocol models (outside CI) |
| `make docs` | Builds every document |

Results go to `build/`, which a checkout may link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench, reference model and macro models |
| `models/` | Protocol models |
| `constraints/` | SDC of the functional and scan shift modes, of the releases and of the 1 GHz grade |
| `eco/` | Release 1.1: the RTL and testbench patches, its design description and the registers behind the change |
| `eco2/` | Release 1.2: the RTL and testbench patches applied after those of 1.1, its design description and the points of the gate-level change |
| `grade/` | The 1 GHz grade: RTL patch, design description, settings, pin list, patches of the filter bench and proof harness, proof harness of the write queue, and its make rules |
| `flow/` | Set-up and one script per layout stage, settings by stage |
| `tools/` | Tool-specific recipes, hooks, synthesis script and tool notes |
| `scripts/` | Own checks: floorplan, threshold mix, clock slew and skew, scan shift, reset, hand-off LEF and SDC, frozen exceptions; port timing table and worst fabric request path, threshold voltage report tables, the gate-level changes of both ECOs, the copies of the RTL with the points kept, the mutant proof and the arbiter's proof |
| `signoff/` | Sign-off configurations of release 1.0 (`dap.toml`), 1.1 (`dap_eco.toml`), 1.2 (`dap_eco2.toml`) and 2.0 (`dap_1g.toml`), each ECO with its frozen exceptions, the locked limits and the pending list |
| `doc/` | Specification, interface, review table, integration notes, threshold voltage report |
| `runs/` | Table of runs, a record of each run that decided something, recorded figures |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tests/filter/` | Bench of the snoop filter alone, and the harness of the arbiter's proof |
| `tests/bench/` | Benches of the block beside the testbench, which the sign-off configurations run as extra benches |
