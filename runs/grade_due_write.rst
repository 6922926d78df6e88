..
   ----------------------------------------------------------------------------
   grade_due_write.rst
   The 1 GHz grade laid out again with the due write
   ----------------------------------------------------------------------------

=====================================================
Run record: 1 GHz grade with the due queued write
=====================================================

1. Change and function runs
===========================

Release 1.3 makes a queued filter write due once it has waited four slots
(design review RV-51). The grade takes the same rule in its own arbiter
(``grade/rtl_write.patch``), with the first queued write outside SI as the
head, because a write in SI has its slot already. Its runs on commit
8ba8832 (seconds are wall time on the working machine):

=====================================  ================================================
Run                                    Result
=====================================  ================================================
make grade-arbiter-proof               write wait 5 proved (5 s), 4 refuted at cycle
                                       14; ring wait 14 proved by k-induction (18 s), 13
                                       refuted; owed counts 6 proved, 5 refuted; lone
                                       snoop proved
make grade-write-proof-case            the grade's filter without the patch: write wait
                                       5 fails
make write-wait-grade, 1.0 ns          move done after 1,172 and 1,173 cycles, second
                                       RDS forwarded at its first try, 109 cycles after
                                       the first one's completion
=====================================  ================================================

2. First layout
===============

``make grade-final`` with the settings of commit 370533f gave final DEF
sha256 d077c2f38523f5ce. Its ECO stage ended with setup short at SS::

    setup  func_slow        -1.9      -1.9      1      -8.0     -40.1      6
    hold   func_fast        -7.2     -38.4     34       2.3       0.0      3

``signoff run signoff/dap_1g.toml --only slack,clocks,electrical`` read the
same six ends::

    fail setup/func/SS: -0.00331 ns (at least 0), snp_req_data[5] to
    u_snoop_port.in_data[5]$_DFF_P_/D; 6 of 25842 endpoints miss, by 0.013 ns in all

The six were in_data[0], [5], [7], [40], [41] and [44], each behind three
hold buffers (about 80 ps at SS). A session of the router's timer on the
sign-off command's parasitics read 4.6 to 5.7 ps of hold at FF on them, so
no buffer could be made faster within the ECO's hold aim of 4 ps. The
clock tree stage had given their group no lead::

    clock_tree: clkbuf_leaf_134_clk_lead  BUFx12f_ASAP7_75t_L  6 registers, 0.6 ps ahead of the mean 251.5 ps, from clknet_leaf_46_clk
    clock_tree: clkbuf_leaf_133_clk_lead  BUFx4_ASAP7_75t_L    8 registers, 28.0 ps ahead of the mean 251.5 ps, from clknet_leaf_3_clk

Their leaf hangs from another leaf, clkbuf_leaf_46_clk. Fed from that
leaf's output the group's buffer gives a lead of about 1 ps at any size,
and fed from its input, as group 133 beside it is, every size gave more
than the 28 ps cap. The group therefore kept the lead-free feed and a full
set of hold buffers on its paths.

3. Fix and second layout
========================

A group of fewer than seven capture registers now joins the nearest larger
group before the feeds are chosen (``capture_lead_least`` 7 in
``grade/settings.tcl``, commit 2dd1fb8), so those six joined group 133::

    clock_tree: clkbuf_leaf_133_clk_lead  BUFx4_ASAP7_75t_L   14 registers, 22.7 ps ahead of the mean 251.5 ps, from clknet_leaf_3_clk

The layout from the clock tree on gave final DEF sha256 9fce39e1dbae801b.
Its ECO stage ended with no failing end, and the sign-off run of that layout
(``signoff run signoff/dap_1g.toml``, working build) passed every timing,
layout and clock item.

==================================  =================  =================
Figure                              First layout       Second layout
==================================  =================  =================
Flow setup after the ECO, SS        -8.0 ps, 6 ends    +5.0 ps
Flow hold after the ECO, FF         +2.3 ps            +3.1 ps
Sign-off setup, func, SS            -3.3 ps, 6 ends    +6.5 ps
Sign-off hold, FF                   not read           +1.5 ps
Port registers from the mean, SS    not read           27.3 ps
Power at SS                         not read           74.3 mW
==================================  =================  =================

The same sign-off run read the frozen check before release 1.2's final DEF
had been rebuilt in that working build, so that check stopped on the
missing file. ``--only frozen`` on the same layout then passed (4 of 4).
The bench, coverage, mutant, netlist and goal items that rest on the locked
snoop_storm run stay open on the pending list (RV-39).

4. Pending items and the diagnostic run
=======================================

In the sign-off run of the second layout the items below failed, each
under its row of ``signoff/pending``. The netlist row is keyed to the
snoop_storm runs alone (``dap_1g:gatesim:*snoop_storm*``), and the 22 other
netlist runs, the reset runs from a random start among them, passed::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed
        fail synth/test=snoop_storm: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
        CHECK FAILED at 9383.500 ns, cycle 9383: the allocation queue was not full before the window
        fail final/test=snoop_storm: fails from seed1, seed2, seed3, ones: (the same check)
    OPEN  goals        3 of 7 items passed

In the sign-off command's Verilator run the locked snoop_storm run stops at
that check and prints only its first figure (walk 250 slots in 1,000 with
snoops alone), so the goals read no figure from it.

``make grade-storm`` (commit a07ff44) passed on seeds 1 to 3 with walk 250
and 250, updates 125 and ring wait 45. ``make grade-storm-signoff`` (same
commit, layout of commit 2dd1fb8) ran the function checks with the storm
copy as a diagnostic: bench 16 of 16, netlist runs 24 of 24, coverage 99.6%
of lines and 98.6% of branches, mutants 27 of 30 (26 by the testbench
alone, survivors 6, 24 and 30 as before) and 20 of 20. Its first run, on
commit 9520375, could not build the queued write bench for coverage (a
fork of two task calls that Verilator's C++ did not compile), which commit
a07ff44 mended.
