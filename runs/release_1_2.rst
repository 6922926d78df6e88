..
   ----------------------------------------------------------------------------
   release_1_2.rst
   Sign-off runs of release 1.2, in the working build and in fresh clones
   ----------------------------------------------------------------------------

==============================================================
Run record: release 1.2, sign-off in working builds and clones
==============================================================

1. Runs
=======

Four sets of runs decided release 1.2. Each fresh clone had an empty build
folder and a copy of the lock beside it, as CI has it, so that the lock
check was applicable in every configuration.

First layout, working build of commit 3e04eec
----------------------------------------------

The working build held release 1.0 and the ECO of release 1.1, unchanged
since their release runs, and the ECO of release 1.2 built by ``make
eco2-final``.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``signoff run signoff/dap_eco2.toml --record``     SIGNOFF PASS dap_eco2: 29 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults, record
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
``signoff run signoff/dap_eco.toml --release``     SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``signoff run signoff/dap_eco2.toml --release``    SIGNOFF PASS dap_eco2: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make eco2-own-checks``                           scan shift through all nine chains,
                                                   reset check, threshold mix and frozen
                                                   exceptions pass; clock slew fails at SS
=================================================  ==========================================

An earlier sign-off run of the same layout, before the frozen exceptions
were written again, failed the frozen check on four cells that the timing
ECO stage had moved but that the functional patch itself had added, so no
start cell changed. ``frozen_except.py`` now counts only cells of the start.

First layout, fresh clone of commit f3b19b7
-------------------------------------------

``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 in that order, with
final DEFs and a gate-level patch byte-identical (sha256) to the working
build's, and gave the verdicts below. It exited non-zero on the own
clock-slew check of release 1.2, as the README of that commit stated.

=================================================  ==========================================
Step of ``make signoff``                           Result
=================================================  ==========================================
Release 1.0, sign-off command                      SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
Release 1.0, own checks                            every own check passed and rejected its
                                                   bad cases
Release 1.1, sign-off command                      SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
Release 1.1, own checks                            every own check passed, frozen
                                                   exceptions equal to the reports
Release 1.2, sign-off command                      SIGNOFF PASS dap_eco2: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
Release 1.2, own checks                            clock slew fails at SS: 62.7 ps at
                                                   clkbuf_6_5__f_clk/A, 2 pins over 60 ps;
                                                   the others pass
=================================================  ==========================================

Final layout, working build of commit f98c755
---------------------------------------------

The functional ECO stage gives the drivers of clock nets over 56 ps their
LVT twins, and the timing ECO stage runs a second round (run record
eco2_function). ``make eco2-final`` rebuilt the ECO of release 1.2 from its
functional stage on; releases 1.0 and 1.1 were not touched.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``signoff run signoff/dap_eco2.toml --only``       electrical fails: load_slew8185/A at
``slack,electrical,clocks,parasitics``, one        346 ps against 320, in func and shift at
round of the timing ECO stage                      SS; slack, parasitics pass
``signoff run signoff/dap_eco2.toml --record``,    SIGNOFF PASS dap_eco2: 29 passed; not
two rounds                                         applicable: antenna, rebuilt, levels,
                                                   faults, record
Own checks of release 1.2, two rounds              clock slew passes at every mode and
                                                   corner (57.3 ps at SS), scan shift
                                                   through all nine chains, reset and
                                                   threshold mix pass
=================================================  ==========================================

The record run wrote the figures of release 1.2 to ``runs/signoff.csv``.

Final layout, fresh clone of commit f98c755
-------------------------------------------

A fresh clone of commit f98c755 ran ``make final eco-final eco2-final``,
which rebuilt releases 1.0, 1.1 and 1.2 in that order. The final DEFs of
all three and the gate-level patch of 1.2 were byte-identical (sha256) to
those of the working build. ``make signoff`` then ran the sign-off command
and the own checks on each and exited 0, and ``signoff run --release`` ran
on each configuration with its own ``--out``, beside it.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, release 1.0                      SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
``make signoff``, own checks of 1.0                every own check passed and rejected its
                                                   bad cases
``make signoff``, release 1.1                      SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make signoff``, own checks of 1.1                every own check passed, frozen
                                                   exceptions equal to the reports
``make signoff``, release 1.2                      SIGNOFF PASS dap_eco2: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make signoff``, own checks of 1.2                every own check passed: clock slew
                                                   57.3 ps at SS, scan shift through all
                                                   nine chains, reset, threshold mix, frozen
                                                   exceptions equal to the reports, and
                                                   each rejected its bad cases
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults (record: 22 of 22)
``signoff run signoff/dap_eco.toml --release``     SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults (record: 23 of 23)
``signoff run signoff/dap_eco2.toml --release``    SIGNOFF PASS dap_eco2: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults (record: 26 of 26)
=================================================  ==========================================

2. Figures
==========

The table gives the figures of the final layout of release 1.2 from the
record run of commit f98c755, beside those of the first layout (record run
of commit 3e04eec) and of release 1.1 from its release run.

=================================  ===================  ===================  ===================
Figure                             Release 1.2          First layout of 1.2  Release 1.1
=================================  ===================  ===================  ===================
Setup, worst                       +26.2 ps (SS)        +25.7 ps (SS)        +68.5 ps
Hold, worst                        +6.3 ps (FF)         +5.8 ps (FF)         +5.6 ps
Port skew, clk at SS               16.5 ps              26.1 ps              14.9 ps
Clock latency, clk at SS           348 ps               349 ps               343 ps
Clock skew, sign-off               41.9 ps              45.3 ps              35.3 ps
Clock-path slew at SS, own check   57.3 ps              62.7 ps (over 60)    57.4 ps
IR drop, worst rail                2.24%                2.24%                2.23%
Power at SS                        59.3 mW              59.3 mW              59.1 mW
Wire length                        592,016 um           592,255 um           567,361 um
Placed cells                       60,463               60,463               59,638 logic
Synthesized standard cells         51,209               51,209               50,372
Walk slots in 1,000, updates       250                  250                  243 (same bench)
Update slots in 1,000              125                  125                  127
Ring access, under load            36 cycles            36 cycles            time-out
Lines, branches                    99.5%, 98.8%         99.5%, 98.8%         99.5%, 99.0%
Mutants                            27 of 30, 20 of 20   27 of 30, 20 of 20   29 of 30, 20 of 20
=================================  ===================  ===================  ===================

The frozen check's figures against release 1.1 are 2,559 cells added,
1,734 removed, 165 resized, 4 moved and 8,593 nets rerouted (first layout:
158 resized, 8,587 rerouted), with 1,755 exceptions.

3. Not checked
==============

``make handoff`` was not run again in the fresh clone; the hand-off rule
(``make views`` in the ECO's work folder, which ``make handoff`` runs) built
the views of the final layout in the working build of commit f98c755, whose
final DEF is byte-identical to the clone's, with lef-check and sdc-check
passing (integration notes). One ``--release`` run of release 1.1 in the
fresh clone was ended by the kernel for want of memory while four sign-off
runs shared the machine, and was started again once the release run of
1.0 had finished; its first log stops after the design check.
Setup of release 1.2 stays about 42 ps under release 1.1's, from the deep
new logic of the slot grants; the fabric request's late clock-to-output at
SS rose from 815 ps in release 1.1 to 887 ps (849 in the first layout);
sign-off's slack check, which times the SDC's port budgets, passed, and the
cause of the rise was not traced.
