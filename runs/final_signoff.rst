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
The run was then repeated in a fresh clone of commit 1ab845f, with an empty
build folder, which gave SIGNOFF PASS (section 5). The stage figures, the
same in both runs, are given below.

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

The worst setup path at SS runs from ``u_lookup.forwarded_q`` through the
32-bit increment of a CSR counter into its top bit. The worst hold path at
FF runs from ``u_lookup.table_data_q[12]`` into the write data of the read
mask table. It ends at a fakeram, whose views are typical only, so the hold
figure is an estimate.

3. Failures of the first run
============================

The first run, with the testbench of commit 7194b3c, failed two checks::

    FAIL  mutants      1 of 2 items passed
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for dap: run once with --record, and commit it

The testbench then gained directed tests for the survivors and for the
protocol models' counterexamples (commit 0534617), and a run with
``--record`` on the same layout wrote ``runs/signoff.csv``.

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


5. Sign-off from a fresh clone
==============================

The run was repeated in a fresh clone of commit e982768, after four more
bench tests, with the same layout figures and coverage of 99.5% of lines and
98.8% of branches. The last lines of ``make signoff`` there were::

    PASS  mutants      2 of 2 items passed, 553 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_slew: pass func  TT 12488 pins, worst 45.9 ps at clone_1_u_snoop_filter_u_cg_rsp_u_icg/CLK, 0 over 60 ps
    clock_slew: pass func  SS 12488 pins, worst 60.3 ps at clkbuf_2_1__f__10550_/A, 1 over 60 ps (reported)

Mutants were 29 of 30 caught over all modules and 19 of 20 in control logic
in the testbench's own run of those checks. Every own check passed, and
``make signoff`` exited 0. Antennas are not applicable because the kit has no
antenna rules. The worst hold path ends at a fakeram macro, whose views are
typical only (10% derate), so that slack is an estimate.
