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

3. Fabric request clock-to-output
=================================

The hand-off views give the fabric request a late clock-to-output at SS of
887 ps in release 1.2 against 815 ps in release 1.1. ``make port-path``
(commit 160b9c4, with ``PORT_PATH_ECO`` and ``PORT_PATH_ECO2`` set to
copies of the two final databases) timed both layouts at SS in the
functional mode, each on its own extraction with the rules of the final
timing. Its figures carry the SDC's late derate of 5% and a BUFx2 driver at
the clock port, so they lie some 50 ps above the views', which have no
derate on these arcs. The extraction of release 1.2 equals the SPEF of its
views. The worst ports of the two releases::

    release 1.1  fab_req_hdr[113]   865.8 ps  latency 360.6  register to pin 505.3
    release 1.2  fab_req_hdr[119]   941.6 ps  latency 377.5  register to pin 564.1
                 fab_req_hdr[113]   903.7 ps  latency 365.2  register to pin 538.6

The rise of 75.8 ps here (72 ps in the views) lies on the data side of the
path from ``u_egress.hdr_q[119]`` to its pin. The first round of the timing
ECO stage let its router lengthen the net from ``rebuffer1160`` to
``load_slew8185`` on that path, which left 346 ps of slew against 320 at
``load_slew8185/A``. The second round mended the slew by giving
``rebuffer1160`` its LVT twin and adding ``load_slew20971`` (BUFx2, RVT) in
front of the long wire. The slew limit holds since then, but the path gained
a buffer stage, and the long wire that remains behind the new buffer still
reaches ``load_slew8185`` with 291 ps of slew. Neither round bounds a
port's clock-to-output beyond its budget, and the port keeps 109.2 ps of
slack against 188.1 ps in release 1.1.

The table follows the path of ``fab_req_hdr[119]`` through both layouts, in
ps at SS. Delays include the wire into each pin.

====================================  ======================  ======================
Stage                                 Release 1.1             Release 1.2
====================================  ======================  ======================
Clock arrival at ``hdr_q[119]/CLK``   372.9                   377.5
Register (CLK to QN) and inverter     132.3                   132.3
``rebuffer1160``                      105.7 (BUFx2 RVT,       44.1 (BUFx2 LVT,
                                      24.3 fF)                5.8 fF)
``load_slew20971``                    none                    104.1 (BUFx2 RVT,
                                                              28.8 fF)
Wire into ``load_slew8185``           34.2                    61.0
``load_slew8185``                     100.8                   113.2
Output buffer and pin                 108.1                   109.4
Arrival at ``fab_req_hdr[119]``       854.0                   941.6
====================================  ======================  ======================

The other ports rose less. ``fab_req_hdr[113]``, the worst in release 1.1,
rose by 37.9 ps, because the first round's router also lengthened the net
from ``rebuffer6861`` to ``load_slew8216`` (13.0 to 16.1 fF). The clock
arrival at the 140 fabric request registers rose by 5.1 ps on average (363.1
to 368.2 ps) after the ECO's clock driver changes.

4. Not checked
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
SS rose from 815 ps in release 1.1 to 887 ps (849 in the first layout),
and sign-off's slack check, which times the SDC's port budgets, passed
(section 3 gives the cause). Only the SS corner of the two final layouts
was timed for it. The first layout of release 1.2 and the views' own worst
port were not looked at.
