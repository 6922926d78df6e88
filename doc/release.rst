=====================================================
dap device-assignment partitioner: release notes
=====================================================

.. sectnum::
   :suffix: .

Release 2.0
===========

Release 2.0 is the 1 GHz speed grade of the block: the function of release
1.3 at a core clock of 1.0 ns, synthesized, placed and routed afresh in the
die and with the pins of release 1.2, so that it takes the same slot in the
hub. Its sign-off configuration is dap_1g, whose limits are those of the
block except the core period and the macros' power (7.5 and 5.0 mW, one
access per cycle at 1 GHz). The ring clock stays at 5 ns and scan shift at
10 ns.

The RTL is that of release 1.2 with the grade's patches in ``grade/``
applied after the patches of releases 1.1 and 1.2: the pipeline of the
grade document and the due write of release 1.3 in the grade's arbiter. The
testbench of release 1.2 is the grade's testbench, unchanged, run at a core
period of 1.0 ns, and the queued write bench of release 1.3 runs beside it
in CI. The layout runs the stage scripts of release 1.0 in a work folder of
its own with the grade's constraints and settings (grade layout document).

Release 2.0 is not signed off. One item stays on the pending list, with
what rests on it. The testbench's snoop_storm run fails its own set-up
check at 1.0 ns ("the allocation queue was not full before the window") on
the RTL of release 1.2 as on the grade's (RV-39, run record grade_rtl). The
testbench is locked, so this run, the coverage and mutant runs that the
sign-off command builds on it, the same run on the netlists, and the walk,
update and ring figures that it measures stay open. The run watches for the
walk's first back-invalidate only after the ring answer of the move's
register write, about 80 ns, and at 1.0 ns the walk gets there first. A
copy of the testbench with that write moved beside the watch passes at
1.0 ns with walk 250 and 250, updates 125 and ring wait 45 cycles, and in a
diagnostic run of the sign-off command's function checks on that copy the
bench, netlist runs, coverage (99.6% and 98.6%) and mutants (27 of 30, 20 of
20) pass (commit a07ff44). The lock is taken to misstate what can be met at
1.0 ns.

The layout meets 1.0 ns at every corner. The 55 snoop capture registers
take their clock ahead of the tree, in groups of seven or more under one
clock buffer, which saves one hold buffer on each capture path, and the ECO
stage sizes the buffers on those paths where hold has surplus (run records
grade_capture_lead and grade_due_write). The margins are thin: 6.5 ps of
setup at SS, 1.5 ps of hold at FF, and the capture registers 27.3 ps from
the mean clock arrival, within the target of 30 ps (the sign-off command
allows 50 ps).

Change
------

The table lists what the grade changes against release 1.3.

==================================  ==========================================================
Part                                Change
==================================  ==========================================================
Snoop port                          One capture register at the pins feeds the queue and a
                                    bypass to the filter; snp_req_ready has a register of its
                                    own (G-1, G-2)
Snoop filter                        Slot choice registered with the macros' set and enables
                                    (issue stage SI); five write places; a due ring access
                                    keeps its slot while its set's last write stands in SI
                                    (RV-37); write queue reads bounded (RV-49); the due write
                                    counts the first queued write outside SI
Egress and ingress                  Port registers for fab_req and rp_rej; 86 request entries,
                                    TRACKER_ENTRIES stays 80 (G-5, G-6)
Latencies                           Snoop 6 cycles; a forward or reject one cycle later; a
                                    ring access under load answered within 55 cycles
Constraints                         Core period 1000 ps in both modes' SDCs; crossing and
                                    reset bounds one core period
Layout                              Die and pins of release 1.2 from ``grade/pins.txt``;
                                    LVT clock tree with 32-sink clusters; LVT hold cells;
                                    SDFHx4 LVT snoop capture registers clocked about 26 ps
                                    ahead of the tree in groups of seven or more; hold
                                    repaired first, then the capture paths sized for setup
Verification                        Filter bench and arbiter harness copies by patch, phase
                                    ring_round, a proof of the write queue, the ring copy
                                    bench, and the queued write bench at 1.0 ns
==================================  ==========================================================

Sign-off
--------

The layout is that of commit 2dd1fb8, built in the working build. The
table gives what was run on it. Earlier layouts and their runs are in the
run records grade_capture_lead, release_2_0 and grade_due_write.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``signoff run signoff/dap_1g.toml --record``       SIGNOFF OPEN dap_1g: 24 passed; open:
(working build)                                    bench, coverage, mutants, gatesim, goals,
                                                   each on the pending list; setup +6.5 ps
                                                   (func, SS), hold +1.5 ps (FF), port
                                                   registers 27.3 ps from the mean, IR
                                                   2.79%, power 74.3 mW
``make grade-own-checks`` (working build)          pass: clock slew 55.0 ps at SS, skew
                                                   47.5 ps, 9 scan chains, reset, RVT 75.6%
                                                   routed, 512 pins equal to release 1.2's
``make grade-handoff`` (working build)             every view built, LEF and SDC checks pass
``make grade-storm`` (commit a07ff44)              storm copy at 1.0 ns, seeds 1 to 3: pass,
                                                   walk 250 and 250, updates 125, ring wait
                                                   45
``make grade-storm-signoff`` (commit a07ff44,      bench 16 of 16, netlist runs 24 of 24,
diagnostic)                                        coverage 99.6% and 98.6%, mutants 27 of
                                                   30 and 20 of 20, bench goals met
``make write-wait-grade``                          move done after 1,172 cycles, second RDS
                                                   forwarded at its first try
``make grade-arbiter-proof``                       write wait 5 proved, ring wait 14 by
                                                   k-induction, owed counts 6, lone snoop
=================================================  ==========================================

Release 1.3
===========

Release 1.3 is a functional ECO of release 1.2. Under a snoop in every
cycle, release 1.2 gave a queued filter write a slot only when the write
queue was full or at rule (h), after every waiting snoop, and snoops that
write nothing never fill the queue. A move whose walk waited for a queued
allocation then never started, and an RDS or RDO of a line whose update
was queued was rejected RETRY for as long as the snoops lasted (RV-51).
Release 1.3 makes the write at the head of the queue due once it has waited
four slots, and a due write takes the next slot that no snoop without
contention needs (specification, section 7, rule c). The head then waits
at most five slots, and a write is performed within 24 slots of its
decision (specification, section 16).

The RTL and testbench of release 1.0 stay frozen at commit 4811baa and the
patches of releases 1.1 and 1.2 stay as released. The change is the RTL
patch in ``eco3/``, applied after them, with three new registers
(write_age). The locked testbench is unchanged, and the queued write bench
(``tests/bench/write_wait_tb.sv``) stands beside it. Release 1.3 is laid
out afresh from its own synthesis by the stage scripts and settings of
release 1.0, in the die and with the pins of release 1.2, which come from
the grade's pin list, so that it takes the same slot in the hub. An ECO on
the routed database of release 1.2 was tried first: its gate-level patch
held, but its routing stopped at 105 markers around the slot arbiter (run
record release_1_3). Its rules are kept in ``eco3/trial/eco.mk``, outside
the build and CI. ``make`` still rebuilds releases 1.0, 1.1 and 1.2.

Change
------

The table lists what release 1.3 changes.

==================================  ==========================================================
Part                                Change
==================================  ==========================================================
Slot arbiter                        The head of the write queue has an age of three bits; at
                                    four slots it is due and is granted at rule (c) unless a
                                    snoop without contention needs the slot
Assertions (simulation only)        a_write_wait: the head waits at most five slots
Bench                               write_wait_tb beside the testbench: a QUERY snoop every
                                    cycle, one allocation, a move and a second RDS of an
                                    allocated line
Proof                               The write wait added to the arbiter's bounds (make
                                    eco3-arbiter-proof), failing on release 1.2
Layout                              A new layout by the stage scripts of release 1.0 in
                                    the die and pins of release 1.2 (``eco3/settings.tcl``)
==================================  ==========================================================

Sign-off
--------

The layout is that of commit 12e1907, built in the working build. The
table gives what was run on it.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``signoff run signoff/dap_eco3.toml --record``     SIGNOFF PASS dap_eco3: 29 passed; setup
(working build)                                    +56.3 ps (func, SS), hold +6.9 ps (FF),
                                                   IR 2.23%, power 58.7 mW, coverage 99.5%
                                                   and 98.5%, mutants 28 of 30 and 20 of 20,
                                                   frozen ports, pins, pin order and outline
``signoff run signoff/dap_eco3.toml --release``    SIGNOFF PASS dap_eco3: 30 passed
(working build)
``make eco3-own-checks`` (working build)           pass: clock slew 53.1 ps at SS, skew
                                                   46.6 ps, 9 scan chains of 11,534 flops,
                                                   reset, RVT 93.2% routed, 512 pins equal to
                                                   release 1.2's
``make eco3-handoff`` (working build)              every view built, LEF and SDC checks pass
``make write-wait``, ``make write-wait-case``      pass on release 1.3, fails on release 1.2
``make eco3-arbiter-proof`` and its case           write wait 5 proved and 4 refuted; the
                                                   bound fails on release 1.2
Fresh clone of 0c59fa6, layouts rebuilt            final DEFs equal to the working build's
                                                   for all five layouts
``signoff run`` of each configuration there        SIGNOFF PASS dap (29), dap_eco (30),
                                                   dap_eco2 (30); dap_1g OPEN (25 passed);
                                                   dap_eco3 29 passed and the record check
                                                   failed (no recorded row at that commit)
``signoff run signoff/dap_eco3.toml`` in that      SIGNOFF PASS dap_eco3: 30 passed
clone at d19bdc2
Own checks in that clone                           pass; the pin check of release 1.3 passed
                                                   once release 1.2's hand-off was built
                                                   (d0fd6fb builds it first)
CI (``.ci/run``) on a clean clone of d19bdc2       ci: 7 passed, 0 failed, in 868 s
=================================================  ==========================================

Release 1.2
===========

Release 1.2 is a functional ECO of release 1.1. Its own review left two
functions short of the requirements. With the update queues competing under
a snoop every cycle, the flush walk dropped earned slots and took 243 slots
in 1,000, where one in four is required (RV-15), and a ring access to a
filter way got only a slot that nothing else needed, so under a snoop every
cycle it was never answered (RV-18). Release 1.2 counts the slots that the
walk and the update queues earn, so none is dropped, makes a ring access due
after four slots of waiting and bounds its wait, serves the two update
queues in turn, and, after a review of the new rules found that a stream of
victim allocations could hold a walk for ever (RV-21, also in release 1.1),
keeps four back-invalidate entries free of allocations while the walk runs.

The RTL and testbench of release 1.0 stay frozen at commit 4811baa and the
patches of release 1.1 stay as released. The change is the patch pair in
``eco2/``, applied after them, and the layout is the routed database of
release 1.1 with the gate-level change applied at the slot grants, placed,
routed and repaired (run record eco2_function). ``make`` still rebuilds
releases 1.0 and 1.1.

Change
------

The table lists what release 1.2 changes.

==================================  ==========================================================
Part                                Change
==================================  ==========================================================
Slot arbiter                        Owed walk and update slots counted up to six, two or more
                                    owed slots take any slot that no lone snoop needs, a ring
                                    access due after four slots (reads of its set held, the
                                    write queue emptied), the update queues served in turn,
                                    walk slots earned only after initialization
Back-invalidate entries             While the walk runs, allocations hold at most the four
                                    entries that the walk's limit leaves
Registers                           walk_owed, update_owed, ring_wait (3 bits each) and
                                    update_turn added, walk_token and update_token removed
Assertions (simulation only)        a_walk_slot, a_ring_wait, a_ring_alone; a_lone_snoop
                                    excepts a snoop held by a due ring access
Testbench                           snoop_storm gains FIGURE walk_slots_per_kslot_updates,
                                    update_slots_per_kslot_updates and ring_filter_wait_cycles
Filter bench                        Ring accesses, both update queues and directed phases,
                                    among them victim_walk; cases that fail releases 1.0 and
                                    1.1
Proof                               Bounds of the arbiter (make arbiter-proof)
Layout                              1,405 gates and 10 registers added and 1,734 removed by
                                    the patch, 1,139 cells from the repair of the new logic,
                                    146 cells on paths and 3 clock drivers in LVT, the S2
                                    clock gate one size up, 4 hold buffers and 1 slew buffer
                                    from two rounds of the timing ECO stage, 4 release cells
                                    moved
==================================  ==========================================================

Sign-off
--------

The final layout is that of commit f98c755; the first layout of release
1.2 (commit 3e04eec) passed the sign-off command too but missed the own
clock-path slew check at SS (run record release_1_2). A fresh clone of
f98c755 with an empty build folder and the lock beside it rebuilt releases
1.0, 1.1 and 1.2 to final DEFs byte-identical to the working build's and
gave the verdicts below.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, release 1.0                      SIGNOFF PASS dap: 29 passed; own checks
                                                   pass
``make signoff``, release 1.1                      SIGNOFF PASS dap_eco: 30 passed; own
                                                   checks pass
``make signoff``, release 1.2                      SIGNOFF PASS dap_eco2: 30 passed; own
                                                   checks pass (clock slew 57.3 ps at SS)
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed
``signoff run signoff/dap_eco.toml --release``     SIGNOFF PASS dap_eco: 30 passed
``signoff run signoff/dap_eco2.toml --release``    SIGNOFF PASS dap_eco2: 30 passed
``signoff run signoff/dap_eco2.toml --record``     SIGNOFF PASS dap_eco2: 29 passed (working
(working build)                                    build of f98c755)
Hand-off rule (working build)                      every view of release 1.2 built,
                                                   lef-check and sdc-check passed
=================================================  ==========================================

Open
----

Nothing is pending in ``signoff/``. The clock-path slew at SS, over its
limit in the first layout of release 1.2 (62.7 ps at a trunk buffer after
four trials), is closed at 57.3 ps by LVT twins of three clock drivers and a
second round of the timing ECO stage (run record eco2_function). The walk's
share dips to 249 slots in 1,000 when ring accesses fall inside the bench's
window (RV-34), the updates get no slot under traffic beyond the slot budget
while a walk is behind (RV-36), and a snoop held by a due ring access of its
set waits up to 15 cycles.


Release 1.1
===========

Release 1.1 is a functional ECO of release 1.0. It changes the snoop
filter's slot arbitration so that the flush walk takes one slot in four
under a snoop every cycle, as the requirements state. Release 1.0 gave it
one slot in eight there, because an earned slot waited four slots and no
second one was earned meanwhile. A review of the new rule found that a lone
snoop could be answered after 7 cycles, in release 1.0 as well, so an
earned slot now takes a snoop's slot only while snoops contend. The same
patch starts the RTL's assertion enables low, so that a random start no
longer turns them on before reset.

The RTL and testbench of release 1.0 stay frozen at commit 4811baa. The
change is the patch in ``eco/``, and the layout is the routed database of
release 1.0 with the gate-level change applied, placed, routed and repaired
(run record eco_function). ``make`` still rebuilds release 1.0.

Change
------

The table lists what release 1.1 changes.

==================================  ==========================================================
Part                                Change
==================================  ==========================================================
Slot arbiter                        The walk's age runs past four while its slot waits, an
                                    earned slot takes a snoop's only with a snoop in S1 or S2,
                                    and an update granted as it earns keeps the new slot
Assertion enables                   Start low (simulation only)
Testbench                           FIGURE walk_slots_per_kslot in the snoop_storm run, the
                                    random-start run on simulator seed 3
Filter bench                        ``tests/filter``, every lone snoop timed at the filter's ports
Layout                              1,443 gates added and 1,590 removed by the patch, 882 cells
                                    from the repair of the new logic, 3 hold buffers from the
                                    ECO stage, no release cell moved
Mutant 30                           Proved equivalent (run record mutant_proof)
==================================  ==========================================================

Sign-off
--------

The release run of commit 250a267 gave the verdicts below (run record
release_1_1). It rebuilt release 1.0 with the figures of its own release run.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, release 1.1                      SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make signoff``, release 1.0                      SIGNOFF PASS dap: 28 passed; the lock
                                                   check not applicable in that clone
``make signoff``, own checks                       every own check passed on both releases
``signoff run signoff/dap_eco.toml --release``     SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed
``make handoff``                                   every view of release 1.1 built,
                                                   lef-check and sdc-check passed
=================================================  ==========================================

The main figures of release 1.1 are setup +68.5 ps, hold +5.6 ps (FF, into
a table macro's write data, an estimate), walk 250 slots in 1,000 under a
snoop every cycle, 1,000 lookups per 1,000 cycles, snoop latency 5 cycles,
59.1 mW and 2.23% IR drop. The frozen check kept ports, pins, pin order,
outline, clock tree and the place of every release cell but the 1,590
removed gates, and counted 2,328 cells added, 1 resized, 0 moved and 7,196
nets rerouted.

Open items
----------

Nothing is pending in ``signoff/pending``. Release 1.1 closes the walk's
share, the assertion enable and the surviving mutant of release 1.0, and
leaves open the items below, which the README also lists.

- The walk's age saturates at 7, so with updates competing under a snoop
  every cycle the walk took 243 slots in 1,000 in a review probe (RV-15).
- A ring read of a filter way waits for a gap in the snoops, which a snoop
  every cycle never leaves (RV-18).
- Two hold ends at FF stay under the ECO stage's 8 ps aim.
- The weaknesses of release 1.0 below that the change does not touch.

Release 1.0
===========

Build and verdicts
------------------

Release 1.0 is the block ``dap`` at 80 tracker entries, as it is handed to
chip integration. Its figures come from the release run of commit
2c311e3: ``make signoff`` in a fresh clone with an empty build
folder, then ``signoff run signoff/dap.toml --release`` and ``make handoff``
in the same clone. The run record is ``runs/release.rst``. The RTL is frozen
at commit 4811baa.

The release run gave the verdicts below.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, sign-off command                 SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``make signoff``, own checks                       every own check passed and rejected its bad cases
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``make handoff``                                   every view built, lef-check and sdc-check passed
=================================================  ==========================================

Contents
--------

The release contains everything from which make rebuilds the routed
database, the GDS and the hand-off views. The table lists its parts.

=====================  ==================================================================
Part                   Content
=====================  ==================================================================
RTL                    ``rtl/``, one module per file, SRAMs, clock gates and
                       synchronizers behind wrappers
Testbench              ``tb/``, the self-checking top-level bench, its reference model
                       and the fakeram models, with the runs listed in ``design.json``
Protocol models        ``models/``, the message and pipeline models (``make model``)
Constraints            ``constraints/``, the functional and scan shift modes
Flow                   ``flow/``, library set, synthesis settings, floorplan, power
                       grid, scan, placement, clock tree, repair, routing, GDS merge
ECO stage              ``flow/eco.tcl``, repair on extracted wires between detailed
                       routing and the finish stage
Sign-off               ``signoff/``, the configuration and the locked limits
Own checks             ``scripts/`` and their bad cases in ``tests/cases/``
Documents              ``doc/``, specification, interface, integration notes, design
                       review, Vt report and this note
Runs                   ``runs/``, the table of runs, a record of each run that decided
                       something and the recorded sign-off figures
Tool layer             ``tools/``, the make include, synthesis script, hooks and notes
=====================  ==================================================================

The hand-off views are built by ``make handoff`` into ``build/dap/handoff/``
and are not committed. The integration notes list them with their limits.

Open items
----------

Nothing is pending in ``signoff/pending``. The release leaves open the
weaknesses below, which the README also lists.

- The fakeram macros have typical views only, so the worst hold path (+4.9 ps
  at FF, into a table macro's write data), macro power and IR drop are
  estimates.
- Clock-path slew at SS (58.5 ps at a macro clock buffer's input, against
  60 ps) has little margin.
- One mutant survives, the filter's release-slot constant. It left every
  output of every bench run unchanged, and no proof of its equivalence
  finished.
- The Liberty views' clock-to-output arcs carry no OCV derate (integration
  notes, Hand-off views).
- Eight hold-buffer headers cover a little under half of a typical move, so
  the moving device's later requests are retried.
- The move's drain waits for every busy RD, WR, RDS and RDO entry of any
  device.
- The RTL's assertions are enabled by a register without reset.
- The tree builder's 788 copies of clock gates are LVT and give most of the
  LVT leakage (threshold voltage report). Copies in RVT were not tried.
- The protocol models are cut down (dap protocol models, section 5).
