..
   ----------------------------------------------------------------------------
   route5_macro_leaf.rst
   Macro clock buffers beside true leaf buffers
   ----------------------------------------------------------------------------

==================================================
Run record: route5, macro clocks at the leaf level
==================================================

1. Failure
==========

The project's clock skew script showed one macro far ahead of the
registers at every corner::

    clk       func   SS       9700     203.3     348.7     370.7    167.4
    u_lookup.u_rmask.u_macro/clk 203.304871

Sign-off's clocks check passed, since it judges port registers, but the
macro's inputs lost 145 ps of setup against the registers that feed it.

2. Diagnosis
============

The macro buffer takes its input from the net of the nearest leaf buffer.
For the read mask table the nearest buffer that drove register clock pins
also drove clock gates, so it stood one gate level above the leaves.

3. Fix
======

A buffer that drives any clock gate is no longer taken as a leaf.

4. Result
=========

The table compares the runs on extracted wires (func mode).

===========================  ===========  ===========
Figure                       Before       After
===========================  ===========  ===========
clk insertion at SS          203-371 ps   329-371 ps
clk spread at SS             167.4 ps     42.0 ps
clk spread at FF             92.1 ps      21.9 ps
Setup at SS                  +35.8 ps     +60.9 ps
Hold at FF                   +12.3 ps     +8.7 ps
===========================  ===========  ===========

The RTL changed between the two runs as well, so the slack figures do not
come from this fix alone.
