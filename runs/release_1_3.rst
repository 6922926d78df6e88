..
   ----------------------------------------------------------------------------
   release_1_3.rst
   Release 1.3: the due queued write
   ----------------------------------------------------------------------------

=====================================================
Run record: release 1.3, the due queued write
=====================================================

1. Failure
==========

With a QUERY snoop of a line never in the filter in every cycle, one RDS
forwarded and completed, and then a move of its device, release 1.2 read
MOVE_STATUS 0x41 (running, phase 4, no set walked) for as long as the
snoops went on, and a second RDS of another completed line was rejected
RETRY at every try. The queued write bench of this case (``make
write-wait-case``, release 1.2, seed 1) printed::

    write_wait_tb: ... second RDS of line 00571bb82a rejected RETRY at each of 10 tries, 100 cycles apart
    write_wait_tb: ... move not done within 2000 cycles, MOVE_STATUS 00000041 after 31 polls
    write_wait_tb: 2324 snoops taken in 2324 cycles, 2324 answered MISS, longest wait 0 cycles
    BENCH FAIL (4 failed checks)

2. Cause and change
===================

A queued filter write got a slot only as a forced write, when the write
queue was full, or at rule (h), after every waiting snoop. Snoops that
write nothing never fill the queue, so the update write of the RDS stayed
queued, its allocation entry stayed live, and the walk's wait, the line
match at R2 and the update place waited with it (design review RV-51).

The patch in ``eco3/`` gives the head of the write queue an age of three
bits, which counts the slots that it waits and clears at its grant. At four
the write is due and is granted at rule (c), unless a snoop that meets no
contention needs the slot. The assertion a_write_wait bounds the head's
wait at five slots in every simulation.

3. Function runs
================

The table gives the runs on the sources of release 1.3 in the working
build (commits 9c0866d to a07ff44).

=======================================  ====================================================
Run                                      Result
=======================================  ====================================================
Sign-off lock, design and bench          16 of 16 bench runs pass; walk 250 and 250 slots in
(dap_eco3)                               1,000, updates 125, ring wait 40 cycles, lone snoop
                                         5 cycles, move 1,120 cycles
make write-wait, seeds 1 and 2           move done after 1,130 cycles (0x110002), second RDS
                                         forwarded at its first try, 108 cycles after the
                                         first one's completion
make write-wait-case (release 1.2)       fails as in section 1
make write-wait-assert-case              a_write_wait fires on release 1.3 with its due
                                         write taken out
make eco3-filter-harness                 FILTER PASS in every usual phase; lone snoops within
                                         6 cycles, ring wait 13, walk owed 5, update owed 4
make eco3-arbiter-proof                  write wait 5 proved (9 s) and 4 refuted at cycle 13;
                                         ring wait 14 proved (30 s), 13 refuted; owed walk and
                                         update 6 proved, 5 refuted; lone snoop proved; the
                                         walk again with walks after initialization
make eco3-arbiter-proof-case             release 1.2: write wait 5 fails at cycle 11
=======================================  ====================================================

The sign-off command builds the bench with line coverage for its coverage
and mutant checks, and the first form of write_wait_tb, with a fork of two
task calls, did not compile there ('__Vfork_2__sync' was not declared). The
second RDS now runs in a forked block beside the move (commit a07ff44).

4. ECO on the routed database of release 1.2
============================================

The ECO of release 1.2 was run again on its own routed database, with the
slot grants as points (rules now in ``eco3/trial/eco.mk``). The gate-level
patch held at the sixth attempt of the equivalence check::

    eco_points: 6 points, 11 ends rebuilt, 3 new register ends, 105 cells and 3 registers added,
    88 pins reconnected, 149 cells removed, 118 gates in the changed logic

Its functional stage did not close the route. The first detailed_route
call stopped after five rounds, because the count no longer fell, and the
extraction refused the shorts::

    [WARNING DRT-9910] 2227 violations are left after 4 rounds; this call does not close the route.
    [ERROR RCX-0577] 762 faults of the layout; no parasitics are kept.

With further calls from the wires left (``flow/eco3_function.tcl``) the
second and third calls each stopped at 105 markers, mostly shorts and
metal spacing between x = 110 and 130 um and y = 70 and 100 um, where the
slot arbiter sits with the 2,500 cells that the ECOs of releases 1.1 and 1.2
placed around it. The run was stopped during its fourth call.

5. New layout
=============

Release 1.3 was then laid out afresh from its own synthesis by the stage
scripts and settings of release 1.0, unchanged, in a work folder whose
build/dap is ``build/eco3/dap`` (``make eco3-final``). The floorplan
script gives the die and pins of release 1.0, which releases 1.1 and 1.2
kept. The flow's ECO stage reported::

    Result: repaired, 0 failing ends or pins left, 0 routing markers, 0 antenna violations
    setup  func_slow        69.3       0.0      0      69.3       0.0      0
    hold   func_fast         4.7       0.0     14       8.2       0.0      0

The final DEF has sha256 ca393b7fe7e62058, and a run of the same rules in
a scratch work folder gave the same DEF.

The first fresh layout took the die and pins from the release's floorplan
script, which sizes the die from the synthesized area and places the pins
anew. The pin check of its hand-off LEF against that of release 1.2
failed::

    FAIL  size (234144, 120960) nm, reference (233712, 120960) nm
    FAIL  506 differences from build/eco2/dap/handoff/dap.lef

Its settings now take the die and the 510 signal pins from the grade's pin
list, which is generated from release 1.2 (``eco3/settings.tcl``, commit
12e1907). The layout then gave final DEF sha256 6d4f00252431ae45::

    floorplan: 510 pins placed from grade/pins.txt
    Result: repaired, 0 failing ends or pins left, 0 routing markers, 0 antenna violations
    setup  func_slow        38.9       0.0      0      38.9       0.0      0
    hold   func_fast         1.0       0.0     19       8.4       0.0      0

6. Sign-off
===========

``signoff run signoff/dap_eco3.toml --record`` in the working build of
commit 12e1907 gave::

    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  frozen       4 of 4 items passed, 332 s
    PASS  slack        36 of 36 items passed, 248 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dap_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table compares its figures with those of release 1.2 (run record
release_1_2).

==================================  ==============  ==============
Figure                              Release 1.2     Release 1.3
==================================  ==============  ==============
Setup, func, SS                     +26.2 ps        +56.3 ps
Hold, FF                            +6.3 ps         +6.9 ps
Port registers from the mean, SS    16.5 ps         27.7 ps
Clock-path slew, SS (own check)     57.3 ps         53.1 ps
IR drop, worst rail                 2.24%           2.23%
Power at SS                         59.3 mW         58.7 mW
Synthesized standard cells          51,209          50,914
RVT share, routed                   92.4%           93.2%
Coverage, lines and branches        99.5%, 98.8%    99.5%, 98.5%
Mutants                             28 of 30        28 of 30
Bench: walk, updates, ring wait     250, 125, 36    250, 125, 40
==================================  ==============  ==============

The own checks (``make eco3-own-checks``) passed: clock-path slew 53.1 ps
at SS at a macro clock buffer input, skew 46.6 ps, scan shift through all
nine chains of 11,534 flops, reset, RVT 93.2% of routed instances, the LEF
and SDC checks of the hand-off, and the 512 pins of the hand-off LEF equal
to release 1.2's in name, direction, use, shape and order.

7. Protocol models
==================

``make model`` first ran beside three sign-off runs: message_move passed,
message_one_domain stopped at its time limit (291 s), and the other models
did not run. Run again beside one sign-off run, every model passed
(message_one_domain in 134 s, pipeline in 89 s). The models hold neither
the slot arbiter nor the write queue, so they do not cover the change.

8. Fresh clone and continuous integration
=========================================

A fresh clone of commit 0c59fa6, with an empty build folder, an empty home
folder and the lock beside it, rebuilt the five layouts with ``make -j3
final eco-final eco2-final eco3-final grade-final`` in 2,582 s. Every final
DEF equalled the working build's::

    5ea5d70550f4ec2c  build/dap/final.def
    6602e8437d924802  build/eco/dap/final.def
    d8ee4034c3c1c07e  build/eco2/dap/final.def
    6d4f00252431ae45  build/eco3/dap/final.def
    9fce39e1dbae801b  build/grade/dap/final.def

A first clone, of commit 63f6885, stopped at once: the parallel make
started the grade's synthesis before the library set existed (LIB-001),
which commit 0c59fa6 mended. The sign-off runs of the clone, one after
another, gave::

    SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dap_eco3 (not signed off): 29 passed; failed: record; ...
        error run: runs/signoff.csv has no row for dap_eco3: run once with --record, and commit it
    SIGNOFF OPEN dap_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; ...

The record of release 1.3 was committed after that clone (commit
db4d34f). With the clone brought to commit d19bdc2, its run gave
``SIGNOFF PASS dap_eco3: 30 passed``, with the figures equal to the
recorded ones. The own checks of releases 1.0, 1.1, 1.2 and of the grade,
with the hand-off, passed. Those of release 1.3 passed but for its pin
check, which ran before release 1.2's hand-off existed::

    FAIL  [Errno 2] No such file or directory: 'build/eco2/dap/handoff/dap.lef'

Commit d0fd6fb builds release 1.2's hand-off in the own checks of release
1.3, and with that LEF removed from the clone they passed, the 512 pins
equal. These steps are those of ``make signoff``, but they were run side by
side and by hand, not by that target.

CI (``.ci/run``) on clean clones with an empty home folder gave ``ci: 7
passed, 0 failed`` in 889 s on commit 5b97651 and in 868 s on commit
d19bdc2, each beside the fresh clone's runs, and in 651 s on commit 5b54f9e
with the machine otherwise idle. On commit 330f24a, which changes documents only
(the grade document's release 1.3 columns and the README's weaknesses of
release 1.2's ECO), it gave ``ci: 7 passed, 0 failed`` in about 12 minutes
on an idle machine (prepare 10 s, rtl-signoff 675 s, benches 282 s,
grade-proof 623 s, flow 246 s, grade-flow 254 s, docs 17 s).
