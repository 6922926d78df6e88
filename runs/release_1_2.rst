..
   ----------------------------------------------------------------------------
   release_1_2.rst
   Sign-off runs of release 1.2 in the working build
   ----------------------------------------------------------------------------

======================================================
Run record: release 1.2, sign-off in the working build
======================================================

1. Runs
=======

The working build of commit 3e04eec held release 1.0 and the ECO of
release 1.1, unchanged since their release runs, and the ECO of release 1.2
built by ``make eco2-final``. The sign-off command and the own checks ran on
it as below. A fresh clone of commit fe3051e with an empty build folder and
the lock beside it then ran ``make signoff``, which rebuilt releases 1.0,
1.1 and 1.2 in order. The final DEFs of all three and the gate-level patch
of 1.2 were byte-identical to those of the working build (sha256 compared).
Its sign-off run of release 1.0 gave SIGNOFF PASS dap: 29 passed, with the
lock check applicable. The session ended while its runs of releases 1.1 and
1.2 were still going.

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

2. Figures
==========

The table gives the figures of release 1.2 from the record run beside those
of release 1.1 from its release run.

=================================  ===================  ===================
Figure                             Release 1.2          Release 1.1
=================================  ===================  ===================
Setup, worst                       +25.7 ps (SS)        +68.5 ps
Hold, worst                        +5.8 ps (FF)         +5.6 ps
Port skew, clk at SS               26.1 ps              14.9 ps
Clock latency, clk at SS           349 ps               343 ps
Clock skew, sign-off               45.3 ps              35.3 ps
Clock-path slew at SS, own check   62.7 ps (over 60)    57.4 ps
IR drop, worst rail                2.24%                2.23%
Power at SS                        59.3 mW              59.1 mW
Wire length                        592,255 um           567,361 um
Placed cells                       60,463               59,638 logic
Synthesized standard cells         51,209               50,372
Walk slots in 1,000, updates       250                  243 (same bench)
Update slots in 1,000              125                  127
Ring access, under load            36 cycles            time-out
Lines, branches                    99.5%, 98.8%         99.5%, 99.0%
Mutants                            27 of 30, 20 of 20   29 of 30, 20 of 20
=================================  ===================  ===================

The frozen check's figures against release 1.1 are 2,559 cells added,
1,734 removed, 158 resized, 4 moved and 8,587 nets rerouted.

3. Not checked
==============

``make handoff`` built every view of release 1.2 after a fix of its rule's
place in the Makefile (the rule named the ECO's work folder before its
setting), with lef-check and sdc-check passing, and the integration notes
give its port timing. Setup fell from +68.5 ps to
+25.7 ps and port skew rose from 14.9 to 26.1 ps, within its limit of 30 ps.
Neither was traced to its cause beyond the deep new logic of the slot
grants and the clock nets that the ECO routed again.
