..
   ----------------------------------------------------------------------------
   grade_rtl.rst
   RTL runs of the 1 GHz grade
   ----------------------------------------------------------------------------

=================================
RTL runs of the 1 GHz grade
=================================

1. Bench runs at 1.0 ns
=======================

The first grade sources had the snoop capture and ready registers, the
issue stage SI with five write places, and the fabric port stage R5 with 86
request entries. Run with the testbench of release 1.2 at a core period of
1.0 ns, nine of its twelve runs failed on the order of outcomes::

    CHECK FAILED at 1847.500 ns, cycle 1848: outcome out of order: device 61
    (bus 13 dev 13) op 2 line 41a1800010 tag 042 passed device 48 (bus 13
    dev 0) op 0 line 440d1974e9 tag 041

A forward left through R5 one cycle after its decision, while a reject of
the next request still left from R4, so both reached the ports in the same
cycle and the testbench saw the later request first. The reject now leaves
from a port register R5 at the west edge as well (G-6 of the grade
document). Two resets runs then failed the assertion a_ring_alone: the last
rule of the arbiter granted a ring access while a write stood in SI. That
rule now waits for the queue, less a write in SI of another set, as the
due access does.

=========================  =========================  =========================
Run at 1.0 ns              First sources              With G-6 and the ring rule
=========================  =========================  =========================
Bench runs passed          2 of 12                    11 of 12
Snoop latency              6 cycles                   6 cycles
Lookups in 1,000 cycles    1,000                      1,000
Walk slots in 1,000        250, 250                   250, 250
Update slots in 1,000      122                        122
Ring access answer         45 cycles                  45 cycles
=========================  =========================  =========================

2. snoop_storm at 1.0 ns
========================

snoop_storm fails at 1.0 ns on the grade and on release 1.2 alike, and
passes at 1.25 ns on both::

    CHECK FAILED at 9383.500 ns, cycle 9383: the allocation queue was not
    full before the window

When the walk's first back-invalidate is seen, the testbench queues 16
allocations behind the update stream's releases, which stall at R3 for
release places, and the write-backs that the walk's back-invalidates owe are
served ahead of that queue. At 1.0 ns the stream has one release more
queued in that cycle, so the allocations leave later. The window allows the
last of them 96 cycles after the first back-invalidate.

=========================  ==========  ==========  ==========
Sources and period         First BI    Last        Cycles
                           (cycle)     allocation  after it
=========================  ==========  ==========  ==========
Release 1.2 at 1.25 ns     7,795       7,877       82
Release 1.2 at 1.0 ns      8,619       8,720       101
Grade at 1.0 ns            8,871       8,971       100
=========================  ==========  ==========  ==========

Seeds 2 to 5 fail the same way. The grade's sources pass the run at
1.25 ns with 250 walk slots, 125 update slots and a ring wait of 40 cycles.
The testbench is locked, so the run stays a miss of the grade (RV-39).

A later run of the grade's sources, seed 1, at both periods traced the root
port, the lookup stage R3 and the filter's slot grants cycle by cycle, with
a monitor module added outside the project's files. While the allocation
queue is empty every update slot goes to the release queue, one in about
eight cycles, and each EVC or WB waits at R3 for the place that the next
release write frees. The 16 allocations therefore leave only after every
release that stands ahead of them in the testbench's queue and the block's
request stages, and then at one a cycle.

============================  ============  ============
Seed 1, grade's sources       1.0 ns        1.25 ns
============================  ============  ============
First back-invalidate         8,871         8,045
Releases accepted after it    5             3
Releases forwarded before     11            9
the first allocation
First and last allocation     8,951, 8,969  8,107, 8,125
forwarded
Cycles after the first        100           82
back-invalidate (outcome)
============================  ============  ============

At one release slot in eight cycles the window of 96 cycles holds at most
ten releases ahead of the allocations. The two more at 1.0 ns come from the
testbench itself. Its move starts with a register write over the ring, and
the test watches for the walk's first back-invalidate only once the write's
answer has arrived. A second trace of the same runs, seed 1, followed the
ring answers and the test's own steps:

==================================  ============  ============
Seed 1, grade's sources             1.0 ns        1.25 ns
==================================  ============  ============
Move's register write issued        8,798         7,978
Walk's first back-invalidate        8,871 (73)    8,045 (67)
Ring answer of the write            8,878 (80)    8,042 (64)
Allocations queued                  8,880         8,046
==================================  ============  ============

Cycles after the write are in parentheses. The answer takes about 80 ns
from the write's first word at both periods, because the ring runs at 5 ns.
The walk's first back-invalidate leaves after about 73 core cycles. At
1.25 ns that is 84 ns, after the answer, and the allocations are queued one
cycle after the back-invalidate. At 1.0 ns it is 73 ns, before the answer,
and the allocations are queued nine cycles late, while the update stream
sends two more releases into the root port's queue. Neither the slot rules
nor the grade's pipeline set this, and release 1.2's RTL at 1.0 ns, whose
walk reaches its first back-invalidate sooner still, fails in the same way.

3. Ring wait proof
==================

With the slot held for a due access while its set's last write stands in
SI (RV-37), the proof run refutes a wait of 13 cycles at cycle 16. A bound of
14 was neither proved nor refuted within 3,000 s: bounded model checking
reached 52 cycles without a longer wait, and induction with PDR gave no
answer, also with the write queue's pointer and load invariants added to
the property (600 s). Before that rule, the run refuted 14, 15, 16 and 17
and left 18 undecided. The owed counts (6, 5 refuted) and the lone snoop,
now taken at once, were proved in 2 minutes 16 seconds. Release 1.2's own
proof run still proves its ring bound of 14 in 23 s, so the grade's issue
stage and five-place queue make the induction much harder.

A later run of the same proof script on the grade's filter, with a budget
of 9,000 s a run and the bound of 14 alone (``--bound ring=14 --budget 9000
--depth 60``, two runs at a time), ended without an answer again::

    ring wait in cycles <= 14: search found none in 60 cycles (6614 s)
    ring wait in cycles <= 14: proof without tracker and ring spacing UNKNOWN (9021 s)
    ring wait in cycles <= 14: proof UNKNOWN (9039 s)
    arbiter_proof: REFUTED ring wait in cycles <= 13 at cycle 16 (14 s)

The bound alone is not inductive. k-induction on the same model still
failed its step at a depth of 30, from states that no reset reaches: the
write queue's tail stood at 7, out of step with its head and count, and the
RTL never repairs such a state. Twenty candidate facts of the reachable
states were tried, each proved alone first, and a drop-one search left four
that make the bound inductive (RV-50). The grade's copy of the harness now
asserts them in the ring property, beside the bound: the write queue's head
below 5, its tail at the head plus the count modulo 5, a write load of 5 at
most, and the filter's own ring wait count at least the harness's count up
to 4. The proof script gained a k-induction engine (``--induction DEPTH``),
which make grade-arbiter-proof runs at a depth of 20. Depth 11 is the least
that proves the bound, and 10 fails the step.

=======================================  ==============================  ==============================
Ring wait bound, grade's filter          Before (9,000 s a run)          With the asserted facts
=======================================  ==============================  ==============================
14, prover's engines (PDR and others)    no answer                       no answer within 1,800 s
14, k-induction over 20 cycles           step fails (bound alone)        proved in 31 s
13                                       refuted at cycle 16             refuted at cycle 16
Owed counts 6 (5 refuted), lone snoop    proved                          proved
Plan's rule (make                        not run                         14 fails at cycle 17
grade-arbiter-proof-case)
=======================================  ==============================  ==============================

The refutation of 13 with the facts in place shows a trace in which every
fact holds and the wait reaches 14, so the facts do not hide a real wait.
The facts rest on the harness's existing assumptions, the write load of 5
among them on the assumption that a write is pushed only for an S2 read
that may write. The run of make grade-arbiter-proof on the sources of commit 249e4fd took
216 s for the bounds and 152 s for the walk's second run, with three runs
at a time::

    arbiter_proof: PROVED ring wait in cycles <= 14 with tracker counts and ring spacing left free (31 s)
    arbiter_proof: REFUTED ring wait in cycles <= 13 at cycle 16 (11 s)
    arbiter_proof: PROVED walk_owed <= 6 with tracker counts and ring spacing left free (12 s)
    arbiter_proof: PROVED update_owed <= 6 with tracker counts and ring spacing left free (7 s)
    arbiter_proof: PROVED a lone snoop loses one slot at most with tracker counts and ring spacing left free (9 s)
    arbiter_proof: PASS (216 s)

4. Mutants
==========

The sign-off command's coverage and mutant checks need every bench run to
pass, so they cannot run on dap_1g while snoop_storm fails at 1.0 ns. A
diagnostic run of the mutant check on the grade's sources at a core period
of 1.25 ns, from a configuration outside the project, met both bars and left
four survivors. The coverage check in the same way gave 99.6% of lines
and 98.9% of branches.

======  ==============================================  ==========================
Number  Mutant                                          Answer
======  ==============================================  ==========================
6       head[1] inverted in the wrap of the write       Equivalent in every state
        queue's lookup index                            after reset (section 6).
                                                        make write-lookup-case.
7       Enable of the ring crossing's command-word      Open, as in release 1.2.
        clock gate inverted                             The staging is stable
                                                        from request to answer,
                                                        so the copy is the same.
24      '~snoop_wants' inverted in update_behind        make update-behind-case:
                                                        the lone snoop's proof
                                                        fails on it in both
                                                        filters. No bench run
                                                        reaches the case.
30      Release-slot constant inverted for a snoop      As release 1.2's
                                                        survivor 31.
======  ==============================================  ==========================

5. Write queue reads past the end
=================================

The layout's equivalence run of the grade's placed netlist against the
grade's RTL ended without an answer. Synthesis had warned that the write
queue's reads by head, and its lookup's read of set_hit, can pass the end
of the five entries, because the 3-bit pointers can also name 5 to 7. The
RTL reads x there, so the reference left the queue's head outputs open and
the checker found no relation between the registers.

The entry arrays and set_hit now have eight places, and places 5 to 7 read
as entry 4. Legal indexes read as before. The write queue was synthesized
alone from both versions, outside the project's make rules, and each
netlist was checked against its own RTL.

=====================================  ==================  ==================
Write queue alone                      Before              After
=====================================  ==================  ==================
Warnings of a read past the end        7                   0
Equivalence with its RTL               No answer (exit 2)  Proved
Filter bench, usual phases, seed 1     Pass                Pass, the same
                                                           figures
Bench runs of dap_1g passed            11 of 12            11 of 12
=====================================  ==================  ==================

The layout's equivalence run of the whole grade was not repeated here.

6. Survivor 6
=============

Mutant 6 inverts head[1] in the subtraction of the wrap of the lookup's
first index. That term is chosen only when the head is 5 to 7, which never
happens after a reset, so no bench can catch the mutant. The sign-off
command's own proof from a start of zeros gave no answer within its minute.

The grade's write queue now has a proof of its own (make
grade-write-queue-proof). It takes the queue alone under the filter's push
and pop rules and proves that head and tail stay below 5, that the tail is
the head plus the count, and that the lookup and probe outputs equal a
reference walk of the queued writes from the oldest. The proof passes on
the grade's queue in about 75 s. make write-lookup-case applies mutant 6 to
a copy, on which the proof passes as well, so the mutant is equivalent in
every state after reset. The same inversion at every lookup index fails the
word check at step 7, so the proof does catch a fault of the lookup's
order.

7. Phase ring_round
===================

The grade's filter bench has a phase for the round of RV-37: lone
invalidates eight cycles apart, a release stream of the ring access's set,
and ring accesses to that set back to back (make grade-filter-harness, which
runs it after the usual phases). At seed 1 it passes, with 24,976 lone
snoops all answered in 6 cycles, a ring wait of 13 cycles and 6,808 cycles
in which a due access met its set's last write in SI.

make ring-round-case runs the phase alone on a copy of the filter with the
plan's rule, under which a due access lets the slot pass while any write
stands in SI. The filter's assertion a_ring_wait fails at 202,338 ns. The
phase does not show the endless round itself, since the assertion stops the
run once the access has waited past its bound, and phases invalidate and
storm_updates fail on that rule in the same way.

8. Storm run with the move written beside the watch
===================================================

make grade-storm runs a copy of the grade's testbench in which the move's
register write runs beside the watch for the walk's first back-invalidate
(grade/storm_tb.patch, one hunk), at 1.0 ns on seeds 1 to 3, and judges each
log against the bench goals of dap_1g with scripts/storm_figures.py. The
locked run is unchanged and stays a listed miss. make grade-storm-case runs
the same copy on the RTL of release 1.1, which must fail.

===========================================  ==================  ===================
snoop_storm at 1.0 ns, storm copy            Grade, seeds 1-3    Release 1.1, seed 1
===========================================  ==================  ===================
Bench verdict                                PASS                FAIL (2 checks)
Walk slots in 1,000, updates competing       250                 243
Walk slots in 1,000, snoops alone            250                 250
Update slots in 1,000                        125                 127
Ring wait of a filter way access (cycles)    45                  2,000 (time-out)
Window, seed 1 (cycles)                      8,999 to 9,383      8,753 to 9,148
===========================================  ==================  ===================

In the grade's run the window holds 24 EVC and WB and 24 RDS and RDO
forwards, each period of 32 sets 128 cycles with 8 of each, and no RDS or
RDO was retried. Release 1.1 serves the release queue first, so its window
holds 50 EVC and WB forwards and 50 retried RDS and RDO. The figure check
fails on release 1.1's log with the verdict, the walk's 243 and the ring's
2,000 cycles.

make grade-storm-signoff ran the sign-off command's function checks on the
grade's sources with this copy in place of the locked testbench (bench,
netlist runs, coverage, mutants and goals, at commit 07bf9af on the layout
of 370533f). It is a diagnosis and signs nothing off.

==========================  =================================================
Check, copy at 1.0 ns       Result
==========================  =================================================
bench                       16 of 16 items: the 12 runs, the design under
                            test, both clocks and the reset
gatesim                     24 of 24, every run on the synthesized and final
                            netlists
coverage                    99.6% of lines, 98.9% of branches
mutants                     27 of 30 (26 by the testbench alone), 20 of 20 in
                            control; survivors 6, 24 and 30
goals                       Walk 250 and 250, updates 125, ring wait 45,
                            snoop latency 6, 1,000 lookups; die area not
                            measured in a run of these checks only
==========================  =================================================

The survivors are those of the diagnostic run at 1.25 ns less survivor 7,
which the ring copy bench catches in this run. Survivor 6 is proved
equivalent after reset (section 6), survivor 24 has the lone snoop proof,
and survivor 30 is the release-slot constant.

9. Not covered
==============

The bench runs here were made with the simulator from a file list of the
grade's sources. The sign-off command's own bench run (Verilator, lock,
design and bench of dap_1g) gave the same results, with design failing on
the grade's functional SDC, which the layout's branch adds.
