..
   ----------------------------------------------------------------------------
   eco_trial.rst
   ECO stage on a scratch copy with tightened constraints
   ----------------------------------------------------------------------------

===================================================
Run record: eco_trial, repair path of the ECO stage
===================================================

1. Run
======

The signed-off layout of commit 7d423c3 meets every check, so the ECO stage
passes it through unchanged. Its repair path was exercised once on a copy of
``11_detail_route.odb`` in a scratch folder, outside the make targets. The
scratch SDC files raised the clock uncertainty from 40 to 110 ps for setup
and from 8 to 18 ps for hold, which left one setup end at SS and two hold
ends at FF failing in each mode. The stage read them as follows::

    setup  func_slow        -8.9      -8.9      1
    hold   func_fast        -1.4      -1.7      2
    hold   shift_fast       -1.4      -1.7      2

These figures hold against the scratch constraints only and are not
comparable with the other runs.

2. Diagnosis
============

The first two trials ran earlier states of the stage script. Trial a
repaired to the flow's margins of 15 ps. Trial b repaired to 5 ps without
the router's own options, and its hold repair found 24 ends under the
margin but added 1,516 buffers, because the router by default also pads the
ends that meet the margin narrowly.

=====  ==============  ===========  =====  =======  ======  ======  ======
Trial  Hold unc. (ps)  Aims (ps)    Added  Resized  Nets    Time    Peak
=====  ==============  ===========  =====  =======  ======  ======  ======
a      20              15 and 15    7,694  31       15,380  25.0 s  3.2 GB
b      18              5 and 5      1,518  15       3,062   20.3 s  2.7 GB
c      18              5 and 5      31     6        81      17.6 s  2.5 GB
=====  ==============  ===========  =====  =======  ======  ======  ======

3. Fix
======

The stage repairs to 5 ps of setup and hold on the extracted wires, and the
router's hooks give its repair no cell moves, no new placement and hold
padding of the failing ends alone. Trial c is the stage as it stands.

4. Result
=========

Trial c added 31 HB1xp67 hold buffers (RVT), swapped 6 cells from RVT to
LVT, moved no other cell, rerouted 81 nets, and the router pushed no other
net aside. Detailed routing ended with 0 violations (2 at the first pass)
and 0 antenna violations. The table compares the figures that the stage read
before and after the repair.

==========================  ==========  ==========
Figure                      Before      After
==========================  ==========  ==========
Setup, func, SS             -8.9 ps     +6.8 ps
Hold, func and shift, FF    -1.4 ps     +5.0 ps
Hold, func and shift, SS    +16.5 ps    +28.2 ps
Failing ends                5           0
Slew, capacitance, fanout   0, 0, 0     0, 0, 0
==========================  ==========  ==========

A fresh session on the written ``12_eco.odb``, extracted anew, read setup
+6.8 ps and hold +29.6 ps at SS and hold +5.0 ps at FF in the functional
mode, and the router's check found 0 violations.

Sign-off, the GDS merge and the equivalence check were not run on the trial
database, since its constraints are not the project's.
