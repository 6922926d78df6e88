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

![Routed layout of release 1.3: table macros on the south edge, snoop-filter ways on the north edge](doc/images/dap_1_3_layout.png)

This is release 1.3 (`doc/release.rst`), the third functional change of
the block in chip integration. Under a snoop in every cycle, release 1.2
gave a queued filter write a slot only when the write queue was full, so a
move whose walk waited for a queued allocation never started, and an RDS or
RDO of a line whose update was queued was retried for as long as the
snoops lasted (RV-51). In release 1.3 the write at the head of the queue is
due once it has waited four slots and takes the next slot that no snoop
without contention needs, so it waits at most five slots (proved) and a
write is performed within 24 slots of its decision. The RTL and testbench
of release 1.0 stay frozen at commit 4811baa, the patches of releases 1.1
and 1.2 in `eco/` and `eco2/` stay as released, and release 1.3 is the RTL
patch in `eco3/`, applied after them, with three new registers and the
queued write bench `tests/bench/write_wait_tb.sv` beside the locked
testbench. Release 1.3 is laid out afresh from its own synthesis by the
stage scripts and settings of release 1.0, in the die and with the pins of
release 1.2 (run record `runs/release_1_3.rst`). An ECO on the routed
database of release 1.2 was tried first and did not close its routing (105
markers around the slot arbiter). Its rules ran at commit 239701c and
stay, renamed, in `eco3/trial/eco.mk`, outside the build and CI. That file
gives the commands that would run them from commit 4f40f0b on, which were
not run under the new names.

Release 1.3 is signed off. In the working build of commit 12e1907,
`signoff run signoff/dap_eco3.toml --record` gave `SIGNOFF PASS dap_eco3:
29 passed; not applicable: antenna, rebuilt, levels, faults, record` and
wrote the figures of release 1.3 to `runs/signoff.csv`: setup +56.3 ps at
SS, hold +6.9 ps at FF, IR drop 2.23%, coverage 99.5% of lines and 98.5% of
branches, mutants 28 of 30 and 20 of 20, every bench goal met, and ports,
pins, pin order and outline equal to release 1.2's. `signoff run
signoff/dap_eco3.toml --release` in the same build gave `SIGNOFF PASS
dap_eco3: 30 passed`. Its own checks pass: clock-path slew 53.1 ps at SS (limit 60), scan shift through
all nine chains of 11,534 flops, reset, RVT 93.2% of routed instances, and
the 512 pins of its hand-off LEF equal to release 1.2's.

Releases 1.0, 1.1 and 1.2 stay as released. In a fresh clone of commit
0c59fa6 with an empty build folder and an empty home folder, and the lock
beside it, `make -j3 final eco-final eco2-final eco3-final grade-final`
rebuilt all five layouts in 2,582 s with the final DEFs of the working build
(sha256 5ea5d70550f4ec2c, 6602e8437d924802 and d8ee4034c3c1c07e for releases
1.0 to 1.2, those recorded for them, 6d4f00252431ae45 for release 1.3 and
9fce39e1dbae801b for the grade). The sign-off runs there, one after another,
gave `SIGNOFF PASS dap: 29 passed`, `SIGNOFF PASS dap_eco: 30 passed`,
`SIGNOFF PASS dap_eco2: 30 passed` and `SIGNOFF OPEN dap_1g (not signed
off): 25 passed; open: bench, coverage, mutants, gatesim, goals`. Its
dap_eco3 run failed only the record check, because that commit held no
recorded row of release 1.3 yet; run again in the same clone at commit
d19bdc2 it gave `SIGNOFF PASS dap_eco3: 30 passed`. Every own check passed
there, except the pin check of release 1.3, which ran before release 1.2's
hand-off existed. Commit d0fd6fb builds that hand-off first, and its own
checks then passed in the clone with release 1.2's LEF removed. These steps
are those of `make signoff`, run side by side and by hand rather than by
that target. CI (`.ci/run`) on clean clones with an empty home folder gave
`ci: 7 passed, 0 failed` in 868 s on commit d19bdc2 and in 651 s on commit
5b54f9e, the machine otherwise idle, and in about 12 minutes on commit
330f24a (longest step rtl-signoff, 675 s). The commits after 5b54f9e
change documents and run records only.

Release 2.0 (`doc/release.rst`) is the 1 GHz speed grade: the function of
release 1.3 at a 1.0 ns core clock, synthesized, placed and routed afresh
in the die and with the pins of release 1.2, so that it drops into the same
slot of the hub. Its RTL is release 1.2's with the grade's own patches in
`grade/`: the pipeline, which registers the snoop and fabric pins, the slot
grant ahead of the way macros and the reject, at one more cycle of snoop
latency (6, the bound) and one more request entry (`doc/grade.rst`), and
the due write of release 1.3 in the grade's arbiter. Its layout runs the
stage scripts of release 1.0 with settings of its own
(`doc/grade_layout.rst`). Release 2.0 is not signed off. In the working
build, `signoff run signoff/dap_1g.toml --record` on the layout of commit
2dd1fb8 gave `SIGNOFF OPEN dap_1g (not signed off): 24 passed; open: bench,
coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt,
levels, faults, record`, with every layout, timing and clock item passing
and each open item on the pending list (`signoff/pending`) with its cause
(run record `runs/grade_due_write.rst`). The locked testbench's snoop_storm
run fails its own set-up check at 1.0 ns, on the RTL of release 1.2 as well
(RV-39): the test watches for the walk's
first back-invalidate only after the ring answer of the move's register
write, about 80 ns, and at 1.0 ns the walk gets there first, so its
allocations are queued late. A copy of the testbench with only that write
moved beside the watch passes at 1.0 ns with walk 250 and 250, updates 125
and ring wait 45 (`make grade-storm`), and the sign-off command's function
checks pass on it in a diagnostic run (`make grade-storm-signoff`). The
locked run stays the sign-off's miss. The layout meets 1.0 ns at every
corner with thin margins: 6.5 ps of setup at SS, 1.5 ps of hold at FF, and
the snoop capture registers, clocked ahead of the tree on purpose, 27.3 ps
from the mean clock arrival, within the target of 30 ps.

## Targets and measured results

Every figure of release 1.3 below comes from the sign-off run with
`--record` of commit 12e1907 in the working build, its own checks in the
same build and the runs that the row names (run record
`runs/release_1_3.rst`). Every figure of release 2.0 comes from the sign-off
run with `--record` on the layout of commit 2dd1fb8 in the working build, the grade's own
checks in the same build (run record `runs/grade_due_write.rst`), the storm
copy's runs of commit a07ff44 (`make grade-storm`, `make
grade-storm-signoff`) and the proofs that the row names. The figures of
releases 1.2 and 1.1 are in run records `runs/release_1_2.rst` and
`runs/release_1_1.rst`.

| Target | Specification | Release 2.0, 1 GHz | Release 1.3, 800 MHz |
|---|---|---|---|
| Walk slots in 1,000, snoop every cycle, update queues competing | one in four (goal: at least 250) | locked testbench: not measured at 1.0 ns, snoop_storm stops at its set-up check (RV-39); storm copy at 1.0 ns: 250, seeds 1 to 3 | 250 (bench run snoop_storm) |
| Walk slots in 1,000, snoops alone | one in four (goal: at least 250) | locked testbench: not measured at 1.0 ns (RV-39); storm copy at 1.0 ns: 250 | 250 |
| Update slots in 1,000 in the same window | one in eight (goal: at least 125) | locked testbench: not measured at 1.0 ns (RV-39); storm copy at 1.0 ns: 125 | 125 |
| Ring access to a filter way, answer under load | at most 48 cycles at 800 MHz, 55 at 1 GHz (interface, section 7 and grade section) | 45 cycles by the storm copy | 40 cycles |
| Ring access wait in the filter, from arrival | at most 14 cycles (specification, section 16) | 14 proved by k-induction over 20 cycles with the write queue's pointers and the filter's wait count asserted beside it, 13 refuted (`make grade-arbiter-proof`) | 14 proved, 13 refuted (`make eco3-arbiter-proof`); at most 13 in the filter bench |
| Wait of the head of the write queue | at most 5 slots (specification, sections 7 and 16) | 5 proved, 4 refuted (`make grade-arbiter-proof`); fails without the due write (`make grade-write-proof-case`) | 5 proved, 4 refuted (`make eco3-arbiter-proof`); fails on release 1.2 (`make eco3-arbiter-proof-case`) |
| Move and second RDS under a QUERY snoop every cycle | the walk starts and takes one slot in four, the line is free once its update is written | move done after 1,172 cycles, second RDS forwarded at its first try (`make write-wait-grade`) | move done after 1,130 cycles, second RDS forwarded at its first try, 108 cycles after the first one's completion (`make write-wait`); release 1.2 fails both (`make write-wait-case`) |
| Owed earned slots | counts stop at six, no slot dropped | proved at most six, five refuted | proved at most six, five refuted; the filter bench saw five |
| Lookups per 1,000 cycles, workload | at least 1,000 | 1,000 (0 retries, 0 victims) | 1,000 (0 retries, 0 victims) |
| Snoop response latency, uncontended | at most 6 cycles (goal: 5) | 6 (bench run); every lone snoop within 6 in the filter bench | 5 (bench run); at most 6 in the filter bench |
| Move under the workload | derived in the specification | 1,080 cycles | 1,120 cycles |
| Setup, every mode and corner | 800 MHz core (1.3) or 1 GHz (2.0), 200 MHz ring, 100 MHz shift | worst +6.5 ps (func, SS); +50.3 ps at TT, +72.7 ps at FF | worst +56.3 ps (func, SS) |
| Hold, every mode and corner | met, also at FF | worst +1.5 ps (FF) | worst +6.9 ps (FF) |
| Port registers against the mean clock arrival | within 30 ps | 27.3 ps (clk, the snoop capture registers, clocked ahead on purpose) | 27.7 ps (clk, SS) |
| Clock-path slew, every pin of the trees | at most 60 ps at every corner and mode | 55.0 ps at SS at a macro clock buffer input (own check); 42.7 ps at TT; 31.3 ps at register pins (sign-off) | 53.1 ps at SS at a macro clock buffer input (own check); 29.7 ps at register pins at TT (sign-off) |
| Static IR drop per rail at SS | at most 3% (macros at 6 and 4 mW; 7.5 and 5 mW at 1 GHz) | 2.79% on VDD, 2.13% on VSS | 2.23% on VDD, 1.71% on VSS |
| Outline | 233.712 by 120.960 um die (goal at most 28,270 um2) | 28,269.8 um2, the die and the 510 signal pins of release 1.2 (sign-off frozen check; own pin check of the hand-off LEF) | 28,269.8 um2, the die and pins of release 1.2 (sign-off frozen check; own pin check of the hand-off LEF) |
| SLVT instances | none | 0 | 0 |
| RVT share of instances | at least 30% | 88.3% synthesized, 75.6% routed | 93.5% synthesized, 93.2% routed |
| Instances | about 50,000 | 52,727 synthesized standard cells (12,083 flops) | 50,914 synthesized standard cells (11,534 flops) |
| DRC, LVS | no class beyond a stock block's | 0 judged markers, LVS 7 of 7 | 0 judged markers, LVS 7 of 7 |
| Equivalence | layout equal to the synthesis of its RTL | layout equal to its synthesis (sign-off equiv and rtl); placed netlist equal to the grade's RTL (`make grade-ci-flow`, CI) | layout equal to its synthesis (sign-off equiv and rtl) |
| Frozen against the release before | ports, pins and outline (new layouts) | ports, pins, pin order and outline held to release 1.2 | ports, pins, pin order and outline held to release 1.2 |
| Coverage | 90% of lines and branches | not measured by sign-off at 1.0 ns (RV-39); 99.6% lines, 98.6% branches with the storm copy at 1.0 ns (diagnostic run) | 99.5% lines, 98.5% branches |
| Mutants | 26 of 30, 14 of 20 in control | not measured by sign-off at 1.0 ns (RV-39); with the storm copy at 1.0 ns 27 of 30 (26 by the testbench alone), 20 of 20 (diagnostic run) | 28 of 30, 20 of 20 |
| Scan shift through every chain | all 9 chains | pass, 9 chains, 12,083 flops (own check) | pass, 9 chains, 11,534 flops (own check) |
| Protocol models | pass, each under five minutes | not run for the grade | pass, 5 runs (`make model` at commit 4f9bbdd, message_one_domain 134 s); a first run beside three sign-off runs hit the time limit of message_one_domain (291 s). The models hold neither the slot arbiter nor the write queue |

Power at SS on the workload is 58.7 mW in release 1.3, 50.2 mW of it in the
macros (59.3 mW in release 1.2). Release 2.0 takes 74.3 mW at 1 GHz, 62.5 mW
of it in the macros.

The size of the block is the synthesized count. The cells that the layout
adds are implementation cells.

## Closed and open

Closed in release 1.3 and in release 2.0: a queued filter write that a
stream of snoops held off without bound, and with it the walk's wait for
queued allocations, the line match of an RDS or RDO, a snoop's conflict
flag and the update places (RV-51). The queued write bench passes on both
and fails on release 1.2, the head of the write queue is proved to wait at
most five slots in both, and that bound fails on release 1.2 and on the
grade without its due write. Nothing is pending in `signoff/` for release
1.3; open are the weaknesses below.

Closed in release 1.2: the walk's slots with the update queues competing
(RV-15), the ring access that was never answered under a snoop every cycle
(RV-18), allocations held back by a stream of releases, a walk held for
ever by victim allocations (RV-21), the owed counts that a proof showed
wrapping (RV-35) and the walk's back-invalidate bound (RV-33). The review of
those rules is RV-21 to RV-36 in the design review.

Release 2.0 also closes the grade's review findings RV-37 (a due ring
access starved while its set's last write stood in the issue stage), RV-40
and RV-41 (the write load count and the figures of the specification's
section 16 restated), RV-49 (reads past the end of the five-place write
queue, which left equivalence undecided) and RV-50 (the ring wait bound,
proved by k-induction). Open, each on the pending list: the snoop_storm run
of the locked testbench at 1.0 ns (RV-39) with the coverage, mutant,
netlist and goal items that rest on it. The lock is taken to misstate what
can be met at 1.0 ns, because the run's set-up depends on the testbench's
own wait for a ring answer at the fixed 5 ns ring clock, and its copy
without that wait passes every function check at 1.0 ns. The pending row of
the netlist runs is keyed to the snoop_storm runs alone, so that any other
netlist failure of the grade shows in the verdict.

## Known weaknesses

These were found by probes, by the tests, by review, by the proof or by
reasoning, and are not hidden by any figure above.

- Release 1.3 is a new layout, not an ECO: it keeps the ports, pins, pin
  order and outline of release 1.2, but not its placement, clock tree or
  wires, so the hub's top must take the timing views of release 1.3 again.
  The ECO on the routed database of release 1.2 that was tried first
  stopped at 105 routing markers and was not finished.
- The sign-off command runs the queued write bench only inside its coverage
  and mutant checks, as an extra bench, not in its bench check or at a
  release, and for the grade not at all, since those checks do not run
  there (RV-39). CI runs it on releases 1.3 and 2.0 and its failing cases
  on release 1.2.
- The queued write bench checks one snoop taken in every cycle only over
  the 200 cycles before its allocation, and at least 700 in 1,000 over the
  whole run, because the walk then takes one slot in four. It reads the
  line 0x4b400 as a line number (set 0). Its seeds change only the shared
  line and the ring clock's phase, so both seeds give the same cycle counts,
  and the move's length is read from 64-cycle polls.
- The write bound of five slots, like the other bounds of the arbiter, is
  proved under the harness's assumptions on the cut S3 decisions.

- The fakeram macros have typical timing views only, so slacks that end at a
  macro, macro power, leakage and IR drop are estimates.
- Release 1.2: the ECO is as large as the logic that changes, not smaller
  than that of release 1.1: the routed netlist built the slot's line, set and way enables
  and the queues' read from the old arbiter's terms, not from the grant nets,
  so 115 ends are rebuilt with their queue reads (run record eco2_function).
- Release 1.2: the new logic is deep (the slot grants feed the owed counts
  and the walk's state), and setup was closed by swapping the cells of the near-critical
  paths to LVT after routing, picked on global-route estimates since the
  stage does not read its extraction back there (run record
  eco2_function).
- Release 1.2: the clock-path slew was closed by one size up of the S2
  clock gate and LVT twins of three clock drivers, after the ECO's routing had lengthened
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
  up to 15 cycles, and a snoop that arrives behind such a held snoop
  contends with it. The requirement names no such exception, so the bound of
  6 holds only for snoops that meet no contention and whose set no due ring
  access holds.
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
- In release 1.2 the tree builder's 788 copies of clock gates are LVT and
  give most of the LVT leakage at SS (threshold voltage report, which was
  not redone for release 1.3). Copies in RVT were not tried.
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
  leaves thin margins at sign-off: 6.5 ps of setup at SS, 1.5 ps of hold at
  FF and 2.7 ps under the 30 ps target for port registers. Any change of the
  grade's RTL or settings has to pass sign-off's slack and clock checks
  again: the due write's first layout missed setup by 3.3 ps at six capture
  registers until small capture groups were merged (run record
  grade_due_write). The worst hold path runs from a snoop request pin
  (snp_req_data[21]) into its capture register, so the hub's top must meet
  the inputs' hold figures of the grade's views with its own minimum input
  delays, with no more than 1.5 ps to spare at the block's budget. A hand-built low-latency trunk and a wire detour as hold delay were
  not tried (run records grade_snoop_window and grade_capture_lead).
- Release 2.0: the ring wait of 14 cycles in the filter is proved only by
  k-induction with four facts of the reachable states asserted beside it,
  under the harness's assumptions on the cut S3 decisions, and the prover's
  other engines still give no answer. The answer bound of 55 cycles at the
  interface rests on it. That worst case exceeds the testbench's limit of
  48 cycles, which holds in its run (45).
- Release 2.0: power at SS is 74.3 mW against 58.7 mW in release 1.3,
  and 62.5 mW of it is in the macros, whose views are typical only.
- Release 2.0: survivor 6 of the diagnostic mutant run is proved equivalent
  after reset by a proof of the write queue alone, with its clock gates cut
  (`make grade-write-queue-proof`), not by a test.

## Tools

The project needs the sign-off command `signoff`, which judges the block and
which the project never edits or wraps, OpenROAD and KLayout for pictures and
the GDS merge, Verilator, rumur for `make model`, Yosys and its ABC for the
ECO's equivalence checks, the mutant proof and the arbiter's proof (with
SymbiYosys and, for the grade's k-induction, the SMT solver Yices), the SAT solver z3 for the ECO's simulation cases, `patch` for
the sources of releases 1.1 to 1.3 and of the grade, and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` lists with their
versions and steps. Everything that names those four tools lives in `tools/`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants on the RTL of release 1.0, then lock, design and bench on the patched sources of releases 1.1, 1.2 and 1.3 and of the 1 GHz grade |
| `bash .ci/run` | Continuous integration: after a shared preparation step (`make ci-prepare`), side by side, the test command, the filter benches of releases 1.3, 1.2 and 1.1 and the cases that fail the older filters, the bench of 1.2 failing on the RTL of 1.1, the ring copy and lone snoop cases, the queued write bench on releases 1.3 and 2.0 and its cases, the grade's filter, write queue proof and storm copy, the arbiter proofs of release 1.3 and of the grade and their cases, and the flow through placement of release 1.0 and of the grade with their own checks, equivalence and the early sign-off; then the documents |
| `make place` | Library set, synthesis, floorplan, power grid, scan, placement and placed timing in both modes |
| `make ci-flow` | `make place` plus the floorplan and threshold checks, their bad cases, the early sign-off and equivalence |
| `make signoff` | Rebuilds release 1.0, the ECOs of releases 1.1 and 1.2, release 1.3 (laid out afresh) and the 1 GHz grade to GDS, in that order, and runs the sign-off command and the own checks on each |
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
| `make eco3-sources`, `make eco3-synth` | The patched sources of release 1.3 in `build/eco3/src/` (the patches of 1.1 and 1.2, then that of `eco3/`), and their synthesis in the release's work folder |
| `make eco3-final`, `make eco3-own-checks`, `make eco3-handoff` | Release 1.3 laid out afresh to GDS by the stage scripts of release 1.0, its own checks, and its hand-off views in `build/eco3/dap/handoff/` |
| `make eco3-arbiter-proof`, `make eco3-arbiter-proof-case`, `make eco3-filter-harness` | Bounds of the slot arbiter of release 1.3 proved (the write wait among them), the write bound failing on release 1.2, and the filter bench on release 1.3 |
| `make write-wait`, `make write-wait-case`, `make write-wait-grade`, `make write-wait-assert-case` | The queued write bench (a QUERY snoop every cycle, an allocation, a move and a second RDS of an allocated line) on release 1.3, on release 1.2 (must fail), on the grade at 1.0 ns, and on release 1.3 with its due write taken out, where the filter's assertion must fire |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC per mode of releases 1.2 and 1.3 in `build/eco2/dap/handoff/` and `build/eco3/dap/handoff/` and of the grade in `build/grade/dap/handoff/`, with the LEF and SDC checks, the port timing tables and the grade's pin check against release 1.2 |
| `make grade-sources`, `make grade-test` | The sources of the 1 GHz grade in `build/grade/src/` (the patches of 1.1, 1.2 and `grade/`), and their lock, design and bench |
| `make grade-write-proof-case` | The grade's write bound failing on its filter without the due write |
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
| `make readme-picture`, `make eco3-picture` | Redraw `doc/images/dap_layout.png` from the final DEF of release 1.0 and `doc/images/dap_1_3_layout.png`, the README's picture, from that of release 1.3 |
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
| `eco3/` | Release 1.3: the RTL patch applied after those of 1.1 and 1.2, its design description, layout settings and make rules, and in `eco3/trial/` the rules of the ECO tried first, outside the build, with the points of its gate-level change in `eco3/points.txt` |
| `grade/` | The 1 GHz grade: RTL patches (pipeline and due write), design description, settings, pin list, patches of the filter bench and proof harness, proof harness of the write queue, and its make rules |
| `flow/` | Set-up and one script per layout stage, settings by stage |
| `tools/` | Tool-specific recipes, hooks, synthesis script and tool notes |
| `scripts/` | Own checks: floorplan, threshold mix, clock slew and skew, scan shift, reset, hand-off LEF and SDC, frozen exceptions; port timing table and worst fabric request path, threshold voltage report tables, the gate-level changes of both ECOs, the copies of the RTL with the points kept, the mutant proof and the arbiter's proof |
| `signoff/` | Sign-off configurations of release 1.0 (`dap.toml`), 1.1 (`dap_eco.toml`), 1.2 (`dap_eco2.toml`), 1.3 (`dap_eco3.toml`) and 2.0 (`dap_1g.toml`), each ECO with its frozen exceptions, the locked limits and the pending list |
| `doc/` | Specification, interface, review table, integration notes, threshold voltage report |
| `runs/` | Table of runs, a record of each run that decided something, recorded figures |
| `tests/cases/` | Bad inputs that each own check must reject |
| `tests/filter/` | Bench of the snoop filter alone, and the harness of the arbiter's proof |
| `tests/bench/` | Benches of the block beside the testbench (ring copy, queued write), which the sign-off configurations run as extra benches in their coverage and mutant checks |
