..
   ----------------------------------------------------------------------------
   grade_snoop_window.rst
   Snoop capture window of the 1 GHz grade
   ----------------------------------------------------------------------------

=====================================================
Run record: 1 GHz grade, snoop capture window
=====================================================

1. Failure
==========

The first layout of the grade (the RTL of release 1.2 with the release's
settings, ``make grade-final``) placed with +23.9 ps at SS on ideal clocks,
and every internal path met 1.0 ns once routed. Only the snoop ports
failed, setup and hold on the same ends::

    report_final: func  SS setup -25.2 ps, TNS -1938.9 ps, hold -30.9 ps
    report_final: func  FF setup 57.0 ps, TNS 0.0 ps, hold -19.2 ps
    u_snoop_port.g_entry[2].data_q[49]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  395.6  364.7  -30.9 (VIOLATED)

The grade's RTL (one capture register for each snoop pin) moved the
failures to those 55 registers and left every other end met.

2. Diagnosis
============

The snoop budget leaves 150 ps inside the block, and the port delay counts
from the register nearest the mean clock arrival. The 5% derates open a
gap between a register's early and late clock arrival of about 20% of its
insertion delay, at SS and FF alike, and a port path pays it at the
reference register and at the capture register. For snp_req_data[0] in
the last run the path must take at least 45 ps at FF early (134 ps at the
reference register, 169 ps at the capture register, 8 ps of uncertainty,
the hold time) and at most 84 ps at SS late (271 against 227 ps, 40 ps of
uncertainty, 21 ps of setup)::

                      133.9  133.9   clock network delay (propagated)    FF, reference early
                      169.2  169.2   clock network delay (propagated)    FF, capture late
                      271.2  271.2   clock network delay (propagated)    SS, reference late
                      226.9 1226.9   clock network delay (propagated)    SS, capture early

Standard cells take 2.0 to 2.3 times as long at SS late as at FF early
(LVT buffers 1.7 at nominal, delay cells 1.9 to 2.1, both with the derates
on top), so the window holds no cell chain. Only less insertion delay, a
lower hold time or a delay that does not scale with the corner (wire)
narrows the gap.

3. Trials
=========

Each run below is ``make grade-final`` with one change of
``grade/settings.tcl`` (or of the RTL) over the row above it. Slack is the
flow's final timing on its own extraction, at SS for setup and at both
corners for hold, in ps. Latency is the tree builder's estimate at SS.

====  ==============================================  ========  ======  ======  ======  ========
Run   Change                                          Latency   Setup   Hold    Hold    DRC
                                                                SS      SS      FF
====  ==============================================  ========  ======  ======  ======  ========
t1    RTL of 1.2, release settings, RVT tree          354-373   -25.2   -30.9   -19.2   0
t2    LVT tree buffers from BUFx4 up                  270-286   -4.4    -22.8   -22.5   0
t3    clock gates swapped to LVT before the tree      290-306   -9.1    -20.3   -18.1   0
t4    grade RTL (capture registers), t2 settings      305-321   -0.2    -19.7   -17.3   0
t5    hold padding in LVT cells                       305-321   -34.2   +17.5   -2.1    --
t6    leaf clusters of 32 sinks, 60 um                286-302   -10.0   -7.4    -16.6   --
t7    BUFx12f, 16f, 24 only, skew bound 40 ps         247-266   -59.7   +30.6   +3.3    --
t8    RVT delay cells barred, hold aim 4 ps           239-261   +1.2    -11.5   -20.1   0
t9    capture registers SDFHx4 LVT at the scan swap   260-287   +1.1    -2.1    -16.7   --
t10   scan flop sizes x1 to x3 barred in repair       --        -29.8   +14.3   +0.7    --
t11   SDFHx4 RVT barred as well                       --        -5.8    +10.3   -9.5    --
t12   ECO hold repair may break setup                 256-280   -47.3   +21.1   +4.4    3
====  ==============================================  ========  ======  ======  ======  ========

t3 was dropped with its script branch, since the gated and ungated
registers kept the same spread at FF. t5 is read from the ECO stage's own
report. In t9 repair had resized every one of the 55 capture registers to
smaller flops, which t10 and t11 prevent. A what-if on the capture register
of snp_req_data[10] in t8 (openroad, replace_cell) had shown SDFHx4 LVT at
FF hold -13.5 ps against -20.1 ps for SDFHx3 RVT, at equal setup.

4. Result
=========

The best balance of setup and hold was t11 (setup -5.8 ps, hold at FF
-9.5 ps). The layout kept is t12, which meets hold at every corner,
because a hold miss fails at any clock, and misses setup at SS by up to
47.3 ps at the 55 capture registers alone. Their hold buffers take at most
97 ps at SS on one snoop input (snp_req_data[58]), under the bar of 100 ps.
The target stays open after these attempts: the snoop capture registers
need about 20 ps more than the cells can give. What was not tried is a
tree with markedly less insertion delay (a hand-built trunk) and a wire
detour as the hold delay.

The 3 routing markers of t12 sat at one M2 pin of u_ring_node.frame_kind[1]
(Lef58EolKeepOut, Lef58SpacingEndOfLine). Routing its nets again left them,
and mirroring the flop in place before that cleared them (run record
grade_signoff).
