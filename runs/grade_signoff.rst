..
   ----------------------------------------------------------------------------
   grade_signoff.rst
   First sign-off run of the 1 GHz grade's layout
   ----------------------------------------------------------------------------

===================================================
Run record: 1 GHz grade, first sign-off of a layout
===================================================

1. Run
======

The layout grade_t12 (``make grade-final`` on the grade's RTL, settings of
commit 51007ce) was judged by the sign-off command with the configuration
dap_1g and its limits, ``signoff run signoff/dap_1g.toml --out
build/signoff_1g_layout``, in the working build. It ended::

    SIGNOFF FAIL dap_1g (not signed off): 22 passed; failed: bench, coverage,
    mutants, gatesim, routing, slack, goals, record; not applicable: antenna,
    rebuilt, levels, faults

2. Failures
===========

Two failures belong to the layout. The slack check failed on setup in the
functional mode at SS, at the snoop capture registers (run record
grade_snoop_window)::

    Startpoint: snp_req_data[0] (input port clocked by clk)
                                           -0.0413   slack (VIOLATED)

The routing check found one end-of-line fault at one M2 pin, which
detailed routing and the ECO stage had both left::

    fail rules/Lef58EolKeepOut/M2: 3 ... _011549_ and inst:u_ring_node.frame_kind[1]$_DFFE_PP_ at 62.912 76.284 um
    fail rules/Lef58SpacingEndOfLine/M2: 1 ... at 62.912 76.293 um

The bench, coverage, mutant and gate-level checks failed on one run of the
bench, snoop_storm ("the allocation queue was not full before the
window"), which fails on the grade's RTL at 1.0 ns as on that of release
1.2. The goals of the walk, update and ring figures were not measured for
that reason, and the record check has no row of the grade yet.

3. Figures
==========

The table gives the sign-off figures of the layout beside those of release
1.2 (run record release_1_2).

===============================  ==================  ==================
Figure                           1 GHz grade         Release 1.2
===============================  ==================  ==================
Period                           1.0 ns              1.25 ns
Setup, worst (func, SS)          -41.3 ps            +26.2 ps
Setup at TT, at FF               +23.2, +57.3 ps     --
Hold, worst (FF)                 +1.6 ps             +6.3 ps
Hold at SS, at TT                +21.3, +12.9 ps     --
Port registers to mean arrival   13.5 ps             16.5 ps
Clock insertion, skew            244 ps, 36.7 ps     --, 41.9 ps
Static IR drop, worst rail       2.79% (17.6 mV)     2.24%
Power at SS, workload            74.1 mW             59.3 mW
Power in the macros              62.4 mW             50.2 mW
Synthesized standard cells       53,224              51,209
Placed cells                     61,651              60,463
Cell area                        8,812 um2           --
Wire length                      515,253 um          592,016 um
DRC, LVS                         pass, 7 of 7        pass, 7 of 7
Pins, pin order, outline         as release 1.2      --
===============================  ==================  ==================

Power rises with the clock (74.1 mW is 1.25 times 59.3 mW), almost all of
it in the macros' own figures. The frozen check, given release 1.2's final
DEF as its start, found the ports, the pins, their order and the outline
unchanged.

4. Follow-up
============

Routing the nets at the router's markers again in the ECO stage left the
same three markers. Mirroring the flop at the markers in its own place
first, and then routing its nets again (setting ``eco_reroute_markers``,
commit 7b893c1), cleared them::

    eco: 1 cells mirrored, 6 nets at routing markers
    eco: repaired, 55 failing ends or pins left, 0 routing markers, 0 antenna violations

A sign-off run of that layout limited to the layout and timing checks
that it could change (``--only routing,slack,drc,lvs,placement,frozen,
equiv,electrical --out build/signoff_1g_routing``) passed all but slack::

    FAIL  slack        35 of 36 items passed, 405 s
          fail setup/func/SS: -0.04071 ns (at least 0), snp_req_data[58] to u_snoop_port.in_data[48]$_DFF_P_/D;
          55 of 26053 endpoints miss, by 1.586 ns in all
    PASS  routing      6 of 6 items passed, 708 s
    PASS  drc          3 of 3 items passed, 840 s

The snoop capture setup stays open. The bench run snoop_storm belongs to
the grade's RTL and bench. The other checks were not run again on this
layout.
