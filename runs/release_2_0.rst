..
   ----------------------------------------------------------------------------
   release_2_0.rst
   Sign-off runs of release 2.0, the 1 GHz grade
   ----------------------------------------------------------------------------

=======================================
Sign-off runs of release 2.0
=======================================

1. Layout of the grade's final sources
======================================

The grade's layout was built again in the working build once its write
queue reads were bounded (RV-49), by ``make grade-final`` from the grade's
synthesis on, with the settings of ``grade/settings.tcl``. The ECO stage's
report of that build reads::

    Result: repaired, 55 failing ends or pins left, 0 routing markers, 0 antenna violations
      check                  worst     total   fail     worst     total   fail
                            before    before before     after     after  after
      setup  func_slow        -2.2      -2.2      1     -20.6    -679.5     55
      hold   func_fast        -5.2    -144.8     63       4.0       0.0      0

The layout differs from that of the last layout trial (run grade_markers,
commit 7b893c1) only by the grade's RTL change of RV-49,
which synthesis maps a little differently, and its setup miss at the snoop
capture registers came out smaller at the flow's own extraction (-20.6 ps
against -47.3 ps).

2. Sign-off run with --record
=============================

``signoff run signoff/dap_1g.toml --record`` ran on that layout in the
working build of commit 0f7a940. Its verdict::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.019646 ns (at least 0), snp_req_data[7] to
            u_snoop_port.in_data[7]$_DFF_P_/D; 55 of 26040 endpoints miss
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
    OPEN  goals        3 of 7 items passed
    SIGNOFF OPEN dap_1g (not signed off): 23 passed; open: bench, coverage,
    mutants, gatesim, slack, goals; not applicable: antenna, rebuilt, levels,
    faults, record

Every failing item is on the pending list, with its cause. The figures
that the run wrote to ``runs/signoff.csv`` are given below.

==============================  ==================  ==================
Figure                          Release 2.0         Release 1.2
==============================  ==================  ==================
Setup slack, worst              -19.6 ps (SS)       +26.2 ps (SS)
Hold slack, worst               +3.0 ps (FF)        +6.3 ps (FF)
Setup at TT and FF              +34.6, +62.3 ps     --
Port registers from the mean    10.4 ps             16.5 ps
Clock insertion at SS (mean)    239 ps              348 ps
Clock skew                      25.6 ps             41.9 ps
Clock slew at register pins     31.4 ps (TT)        33.6 ps (TT)
Static IR drop, worst rail      2.79%               2.24%
Power at SS, workload           74.2 mW             59.3 mW
Synthesized cells               53,100              51,209
Placed cells                    61,800              60,463
Wire length                     512,093 um          592,016 um
Utilization                     59.6%               --
==============================  ==================  ==================

The walk, update and ring figures of snoop_storm are not among them, since
that run stops at its set-up check (RV-39). The snoop latency (6 cycles),
lookups (1,000 in 1,000 cycles) and die area goals pass.

3. Own checks and hand-off
==========================

``make grade-own-checks`` and ``make grade-handoff`` ran in the same
build. Every own check passed, with the figures below.

=============================  ===========================================
Check                          Result
=============================  ===========================================
Clock-path slew, every pin     51.9 ps at SS, 41.3 ps at TT, 37.3 ps at FF
                               (clkbuf_leaf_153_clk/A), in both modes
Clock skew, clk                28.7 ps at SS, 21.7 ps at FF (11,875 sinks)
Scan shift                     9 chains, 12,080 flops, every bit out as
                               shifted in
Reset                          every control output known from the end of
                               reset
Threshold mix                  RVT 86.6% synthesized, 78.6% placed, 75.5%
                               routed, no SLVT
Pins against release 1.2       512 pins equal in name, direction, use,
                               shape and order
LEF and SDC checks             pass, with their bad cases
=============================  ===========================================

The port timing tables of the grade's views are in the integration notes.

4. Releases 1.0, 1.1 and 1.2 rebuilt
====================================

The grade edits five files that the stages of release 1.0 read
(``flow/floorplan.tcl``, ``flow/scan_swap.tcl``, ``flow/eco.tcl``,
``tools/pnr_hooks.tcl`` and ``scripts/check_floorplan.tcl``), each with a
branch that only a grade setting takes. A copy of the working build was
rebuilt with every one of them in place, in two steps: ``make final
eco-final eco2-final`` at commit 2be6955 of the layout branch (every stage
of 1.0 from the floorplan on, and the ECOs of 1.1 and 1.2), then again at
commit 0f7a940, which added the ECO stage's branch and reran the ECO, finish
and residue stages of all three. Both gave the final DEFs of commit 2b843ea
(sha256 prefixes).

===========  ==================  ==================
Release      Commit 2b843ea      Rebuilt at 0f7a940
===========  ==================  ==================
1.0          5ea5d70550f4ec2c    5ea5d70550f4ec2c
1.1          6602e8437d924802    6602e8437d924802
1.2          d8ee4034c3c1c07e    d8ee4034c3c1c07e
===========  ==================  ==================

5. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit 27c2770 with an empty home
folder and gave ``ci: 8 passed, 0 failed`` in 1,713 s, above the aim of 20
minutes. The grade adds its filter and write queue proof (240 s) and its
flow through placement with equivalence (307 s). An earlier run on commit
0f7a940 failed only the documents, on a misaligned row of the tool notes.

6. Layout with the snoop capture clock lead
===========================================

Commit 370533f clocks the 55 snoop capture registers about 26 ps ahead of
the tree and lets the ECO size their paths for setup where hold has
surplus (run record grade_capture_lead). Its sign-off run with
``--record`` in the working build gave ``SIGNOFF OPEN dap_1g (not signed
off): 24 passed; open: bench, coverage, mutants, gatesim, goals``, with
setup met at every corner (+4.6 ps at SS) and hold +1.8 ps at FF. The
grade's own checks and hand-off passed on it (clock-path slew 51.7 ps at
SS, 512 pins equal to those of release 1.2).

Releases 1.0, 1.1 and 1.2 were rebuilt in the working build with the flow of
that commit (``make final eco-final eco2-final``), which reran every stage
from the clock tree on, and gave the final DEFs of commit 2b843ea again
(5ea5d70550f4ec2c, 6602e8437d924802, d8ee4034c3c1c07e).

7. Fresh clones
===============

A fresh clone of commit 1ddfb6d with an empty build folder and the lock
beside it ran ``make signoff``. It built all four layouts, with final DEFs
of 1.0, 1.1 and 1.2 equal to those of commit 2b843ea and the grade's at
fa2acbe94e1bf142, and was stopped during the sign-off run of release 1.0,
once the capture clock lead made its grade layout out of date.

A fresh clone of commit 5645351 (the capture clock lead, with the setup row
off the pending list) then ran ``make signoff`` with an empty home folder,
in 209 minutes beside other runs, and exited 2. Its final DEFs were those
of the working build (5ea5d70550f4ec2c, 6602e8437d924802, d8ee4034c3c1c07e
and, for the grade, 7d56c53fe975aded)::

    SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dap_1g (not signed off): 24 passed; failed: record; open: bench,
    coverage, mutants, gatesim, goals; not applicable: antenna, rebuilt, levels, faults
        fail setup_slack_ns: 0.00459, recorded as -0.019646 (within 0.02)

The record check failed because that commit still held the figures of the
first layout in ``runs/signoff.csv``; commit c51a2d1 records the new ones,
which this run matched (setup 0.00459 ns, hold 0.001785 ns). Every own check
of the four configurations passed, the hand-off views of release 1.2 and of
the grade were built with their LEF and SDC checks, and the grade's pins
equal those of release 1.2.

8. Continuous integration and release runs
==========================================

``.ci/run`` ran on a clean clone of commit c1398ac with an empty home
folder and gave ``ci: 8 passed, 0 failed`` in 1,828 s, while a fresh clone's
``make signoff`` and the release runs below shared the machine. The steps
took 919 s (the sign-off command on the sources of all four
configurations), 70, 3, 24, 211 (the grade's filter and write queue), 325
(the flow through placement), 252 (the grade's flow through placement) and
19 s (documents).

``signoff run --release`` on the working build's rebuilt releases gave
``SIGNOFF PASS dap_eco2: 30 passed``, ``SIGNOFF PASS dap_eco: 30 passed``
(each with antenna, rebuilt, levels and faults not applicable) and
``SIGNOFF PASS dap: 29 passed`` (frozen not applicable as well).

9. Not run
==========

No ``--release`` run of dap_1g was made, since its pending list is not
empty. The release runs of 1.0, 1.1 and 1.2 were made in the working build
(section 8), not in the fresh clone, whose databases are byte-identical to
them. CI was not run again on the commits after c1398ac that change only
documents and run records.

10. Continuous integration side by side
=======================================

CI took 1,410 s on a clean clone of c9b7bb4, over its aim of 20 minutes,
with its steps one after another. From commit db82863 a preparation step
builds the library set, the cell models and the patched sources, and the
other steps then run side by side with their output printed in order. The
table gives the clean-clone runs with an empty home folder.

=========  ============  ==========================================  =======
Commit     Steps         Other runs on the machine                   Total
=========  ============  ==========================================  =======
c9b7bb4    8, in turn    none                                        1,410 s
db82863    6, 4 beside   the storm copy's diagnostic sign-off run,   865 s
           each other    first 7 minutes
535af42    7, 5 beside   a fresh clone's make signoff, the arbiter   1,036 s
           each other    proof of release 1.2
353def1    7, 5 beside   a release run of dap_eco2                   1,065 s
           each other
=========  ============  ==========================================  =======

At 535af42 the steps took 13 s (preparation), 1,002 s (the sign-off
command on the sources of all four configurations), 651 s (benches and
cases, with the grade's storm copy), 556 s (the grade's arbiter proof and
its case), 609 s (the flow through placement), 624 s (the grade's flow
through placement) and 16 s (documents). Every step passed.

11. Fresh clone of 00560ed
==========================

``make signoff`` ran in a fresh clone of commit 00560ed, with an empty
build folder, the lock beside it and an empty home folder. It rebuilt the
four layouts with the final DEFs of the working build (sha256 5ea5d70550f4ec2c,
6602e8437d924802, d8ee4034c3c1c07e and 7d56c53fe975aded). Two
``signoff run --release`` runs of releases 1.0 and 1.1, started in the same
clone while it signed off release 1.2, filled the machine's memory, and the
kernel's out-of-memory killer ended both of them and the sign-off command
of dap_eco2 inside ``make signoff``. Their remaining tool processes were
ended by their process groups. ``make signoff`` went on and exited 2 on
that failure alone. The sign-off of dap_eco2 and its own checks were then
run again in the clone, alone, with the command that ``make signoff``
uses::

    SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN dap_1g (not signed off): 25 passed; open: bench, coverage, mutants,
    gatesim, goals; not applicable: antenna, rebuilt, levels, faults

The record check of dap_1g passed, with the figures of commit c51a2d1. Every
own check of the four configurations passed: the clock-path slew of release
1.2 reads 57.3 ps at SS and that of the grade 51.7 ps, every scan chain
shifts (11,531 and 12,080 flops), the grade's RVT share is 75.9% routed, and
its 512 pins equal those of release 1.2's hand-off LEF. Both hand-offs were
built with their LEF and SDC checks passing.

Afterwards ``signoff run --release`` ran in the same clone, one
configuration at a time::

    SIGNOFF PASS dap_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dap_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
