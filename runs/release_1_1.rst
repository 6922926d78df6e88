..
   ----------------------------------------------------------------------------
   release_1_1.rst
   Release run of release 1.1, from a fresh clone
   ----------------------------------------------------------------------------

==================================================
Run record: release 1.1, from a fresh clone
==================================================

1. Run
======

A fresh clone of commit 250a267 with an empty build folder ran
``make signoff``, which rebuilt release 1.0 from RTL to GDS, applied the
functional ECO of release 1.1 to its routed database, and ran the sign-off
command and the project's own checks on both. It took 43 minutes. The same
clone then ran ``signoff run --release`` on both configurations and
``make handoff``. Every step ended as below.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, release 1.0                      SIGNOFF PASS dap: 28 passed; not
                                                   applicable: lock, frozen, antenna,
                                                   rebuilt, levels, faults
``make signoff``, release 1.1                      SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make signoff``, own checks                       every own check passed on both and
                                                   rejected its bad cases
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
``signoff run signoff/dap_eco.toml --release``     SIGNOFF PASS dap_eco: 30 passed; not
                                                   applicable: antenna, rebuilt, levels,
                                                   faults
``make handoff``                                   every view of release 1.1 built,
                                                   lef-check and sdc-check passed (commit
                                                   743ede0, below)
=================================================  ==========================================

The lock check of release 1.0 had nothing to compare during ``make signoff``,
because the clone then had no lock copy beside it, and the check was not
applicable. The copy was in place before release 1.1's sign-off, and both
``--release`` runs passed the check. The record check compared each
configuration with ``runs/signoff.csv``, whose rows of release 1.1 came from
the record run in the working build of commit 3c83bbc's layout, and passed.

``make handoff`` stopped at first, because its rule named the ECO's GDS
before the Makefile had set the ECO's folder (``No rule to make target
'/final.gds'``). Commit 743ede0 moved the rule below the ECO's settings and
changed nothing else that the build reads. The clone pulled it and ran
``make handoff`` again, which rebuilt no stage and built every view.

2. Stages of release 1.1
========================

Release 1.0 was rebuilt with the figures of its own release run (setup
+57.3 ps, hold +4.9 ps). The stages of release 1.1 gave the figures below,
the same as in the working build.

=====================  ======================================================
Stage                  Figures
=====================  ======================================================
Patched sources        ``eco/rtl.patch`` and ``eco/tb.patch`` applied to a copy
Synthesis              50,372 standard cells, 11,523 flops, 7 macros
Gate-level change      120 ends with a new function, 178 rebuilt, 1,443 gates
                       added, 1,590 removed, proved equal to the synthesis
                       after 4 counterexamples
Functional ECO stage   882 repair cells, 0 release cells moved, 4,651 nets
                       rerouted, 0 routing markers, +62.8 ps on global routes
ECO stage              6 hold ends under 8 ps at FF, 3 hold buffers and 1
                       resized cell, 8 nets rerouted
Finish                 fill, 59,638 logic instances, 83,337 physical cells
=====================  ======================================================

3. Sign-off figures
===================

The table gives the main figures of release 1.1 beside those of release 1.0
from the same clone.

=================================  ===================  ===================
Figure                             Release 1.1          Release 1.0
=================================  ===================  ===================
Setup, worst                       +68.5 ps             +57.3 ps
Hold, worst                        +5.6 ps              +4.9 ps
Port skew, clk at SS               14.9 ps              14.4 ps
Clock latency, clk at SS           343 ps               341 ps
Clock skew, sign-off               35.3 ps              31.9 ps
Clock-path slew at SS, own check   57.4 ps              58.5 ps
IR drop, VDD and VSS               2.23% and 1.71%      2.23% and 1.71%
Power at SS                        59.1 mW              58.9 mW
Wire length                        567,361 um           522,291 um
Placed logic instances             59,638               58,900
Walk slots in 1,000                250                  —
Move, bench run move               1,056 cycles         1,120 cycles
Lines, branches                    99.5%, 99.0%         99.5%, 99.0%
Mutants                            29 of 30, 20 of 20   29 of 30, 20 of 20
=================================  ===================  ===================

The worst setup path of release 1.1 starts at the snoop request input
(``snp_req_data[50]``) and the worst hold path ends at the read-mask table's
write data, as in release 1.0, so neither lies in the patched logic. Wire
length grew by 8.6% (45,070 um) with the new gates and their repair cells.
Where that wire lies was not broken down.

4. Hand-off
===========

lef-check passed with 512 pins and 531 shapes equal. sdc-check read back 2
clocks, 238 inputs and 250 outputs in each mode, setup +68.4 ps and hold
+21.1 ps in func, the same as written. The port timing table of the views
is in the integration notes.

5. Not checked
==============

The protocol models were not run again, since release 1.1 does not change
the protocol they model. The filter bench, the mutant proofs and CI ran
apart from this clone (run records walk_share and mutant_proof, and the CI
run of the final commit).
