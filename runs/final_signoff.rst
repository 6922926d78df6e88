..
   ----------------------------------------------------------------------------
   final_signoff.rst
   Sign-off run of the block from a clean build
   ----------------------------------------------------------------------------

==============================================
Run record: final, sign-off from a clean build
==============================================

1. Run
======

``make clean`` and ``make signoff`` rebuilt the block from the RTL of commit
7194b3c to GDS and ran the sign-off command and the project's own checks.
The stage figures are given below.

=================  ===========================================================
Stage              Figures
=================  ===========================================================
Synthesis          42,384 cells (42,219 logic)
Placement          setup +77.7 ps, hold +23.7 ps at SS, ideal clocks
Clock tree         clk 538 buffers, 502 gate copies, 354 to 372 ps, skew 18 ps
                   ring_clk 21 buffers, 163 to 169 ps, skew 7 ps
Timing repair      3,230 hold buffers (RVT), setup +17.7 ps, hold +9.1 ps
Global route       overflow 0, setup +51.7 ps, hold +15.0 ps, 1,814 hold buffers
Detailed route     0 violations (4,858 at the first pass)
Final              54,302 placed cells, utilization 58.8%, 427,458 um of wire
=================  ===========================================================

2. Sign-off
===========

Every layout, timing and deck check passed, as the table shows.

===========  ===========================================================
Check        Figure
===========  ===========================================================
slack        setup +77.8 ps (func, SS), hold +7.6 ps (func, FF)
clocks       latency 325 ps, skew 30.8 ps, port skew 15.3 ps, slew 25.8 ps
ir           2.38% on VSS, 1.72% on VDD (limit 3%)
drc          0 judged markers
lvs          7 of 7 items, fakeram macros as black boxes
routing      0 router violations, no signal above M7
power        57.4 mW at SS, 50.1 mW of it in the macros
===========  ===========================================================

The worst setup path runs from ``u_lookup.table_data_q[12]`` into the read
mask table, and the worst hold path from ``u_lookup.table_data_q[22]`` into
the device table. Both end at a fakeram, whose views are typical only, so
these two figures are estimates.

3. Failures
===========

Two checks failed::

    FAIL  mutants      1 of 2 items passed
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dap: run once with --record, and commit it

The mutant score belongs to the testbench. A second whole run on the same
layout, after the testbench had been improved, passed every check
(``SIGNOFF PASS dap: 28 passed``) and wrote ``runs/signoff.csv`` with
``--record``. The GDS was then written again without time stamps, so that
the same database always gives the same file, and ``drc`` and ``lvs`` were
run once more on it.

4. Own checks
=============

Every own check passed, and each rejected its bad case. Clock slew at the
12,488 clock network pins was 45.9 ps at worst at TT. The SDC sets no
``set_max_transition -clock_path``, so the 60 ps limit of the clocks check
binds at TT alone, and one buffer input read 60.3 ps at SS. All nine chains
shifted a random pattern through after their length (1,211 to 1,214 flops
on clk, 212 on ring_clk), and every control output was known from the end
of reset. RVT was 95.5% of the synthesized instances and 94.4% of the
routed ones, with no SLVT.
