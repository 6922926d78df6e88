..
   ----------------------------------------------------------------------------
   grade_capture_lead.rst
   Snoop capture registers clocked ahead of the tree
   ----------------------------------------------------------------------------

=====================================================
Run record: 1 GHz grade, snoop capture clock lead
=====================================================

1. Failure
==========

The grade's layout of release 2.0 as first recorded (run grade_release,
commit 0f7a940) missed setup at SS on the 55 snoop capture registers alone::

    setup/func/SS  -19.6 ps  snp_req_data[7] -> u_snoop_port.in_data[7]$_DFF_P_/D

A session of the router's timer on that layout (one corner a session, the
flow's extraction) read -19.3 ps on the same end and 2.6 to 9.5 ps of hold
at FF on the 55 ends. Each capture path carried the port buffer and two or
three hold buffers, and the worst one had 9.5 ps of hold to spare::

    SS  reference late 260.9  capture early 213.2  path 98.8   setup -19.6
    FF  reference early 128.4 capture late  153.6  path 43.4   hold   +9.5

2. Diagnosis
============

The port delay counts from the register nearest the mean clock arrival,
and the capture registers were within 4 ps of that mean at both corners.
The setup miss came from two sources. The derates open about 46 ps at SS
and 25 ps at FF between the reference's and the capture register's
arrival, as run record grade_snoop_window shows. The hold buffers come in
steps of about 10 ps at FF, each of which costs about 22 ps at SS, and the
repair's aim of 4 ps left up to one step unused.

A capture register that is clocked earlier by some amount at FF loses about
1.4 times that at SS (LVT clock buffers, with the derates), while the hold
that it gains at FF saves about 2.2 times as much at SS in hold buffers. The
targets allow port registers 30 ps from the mean arrival (the sign-off
command 50 ps), which leaves room for a lead of about 26 ps at SS and 19 ps
at FF, worth one hold buffer on each path.

3. Change
=========

Two steps of the flow act where settings name port registers, so releases
1.0 to 1.2 are laid out as before.

- Clock tree (flow/clock_tree.tcl). The registers are grouped by their leaf
  buffer, and a group of fewer than four registers joins the nearest larger
  group. Each group gets a buffer of its own, fed from the net above its leaf
  or above the leaf's parent. Of those feeds and the LVT buffer sizes from
  BUFx2 to BUFx24, the one whose mean arrival at SS comes nearest 26 ps
  ahead of the mean, never more than 28 ps, with a sink slew within the
  tree's aim of 55 ps, is kept.
- ECO (flow/eco.tcl). After the ECO's hold repair, each group's clock
  buffer may take a size that clocks it later within the same slew aim,
  and each buffer on a capture path short of the 5 ps setup aim a faster
  LVT size. A change is kept only where hold keeps its 4 ps margin in every
  fast scene.

4. Trials
=========

Each trial ran ``make final final-timing`` in a scratch copy of the grade's
work folder from the clock tree on. Slack is the flow's own final timing
(report_final) in ps, at SS for setup and at FF for hold. Lead is the
groups' mean clock arrival ahead of the mean of all registers at SS, as the
clock tree stage estimated it after the tree.

=====  ===============================================  ===========  ======  ======
Trial  Change over the row above                        Lead         Setup   Hold
                                                                     SS      FF
=====  ===============================================  ===========  ======  ======
—      layout of grade_release                          none         -19.6   +3.0
c1     buffer per leaf group, fed above the parent,     21.5 - 34.2  -5.1    +4.3
       sizes BUFx4f to BUFx24, lead aim 20 ps
c2     capture registers and port buffers moved to      21.4 - 22.0  -29.1   +4.6
       their pins, sizes from BUFx2, aim 22, bound 27
c3     port buffers alone at their pins, feed above     21.7 - 23.1  -39.1   +4.0
       the leaf or the parent
c4     no moves at placement, aim 26, bound 28          5.4 - 27.3   +3.1    -0.4
c5     groups under four registers join the nearest     22.6 - 26.4  +2.9    +3.5
       larger one
c6     ECO sizes for setup where hold has surplus       22.6 - 26.4  +0.7    +3.9
c7     lead aim 24 ps, bound 26 ps                      22.6 - 24.6  -0.0    +4.5
c8     c6 with sizes over the sink slew aim passed      22.6 - 26.4  +0.8    +3.3
       over, in the working build
=====  ===============================================  ===========  ======  ======

In c1 the worst end (in_data[21], -5.1 ps) was in a group of four with 24 ps
of lead whose hold kept 12.8 ps, nearly a whole step of padding unused, and
the groups of one and two registers stood 33 and 34 ps ahead, over the
limit. In c2 two groups found no size within the bound, and their 11
registers stayed on the tree at -15 to -29 ps. The others sat at their pins
with so little wire that each took a second hold buffer. In c3 the routed
layout missed hold at FF by up to 8.0 ps on 31 ends before the ECO, whose
hold repair then took setup to -29.1 ps, and to -39.1 ps in the final
timing. Moving cells to the pins was dropped. In c4 the register of
in_data[7], in a group of two with 5.4 ps of lead, missed hold by 0.4 ps.
c4 and c5 ran the ECO's sizing step with a fault that read slacks in the
wrong unit, so it changed nothing where setup was met. In c6 the step sized
21 cells, and the worst setup end at SS is a snoop response output
(snp_rsp_data[30]), no longer a capture register.

The sign-off command's slack and electrical checks on the layout of c6
passed with 7.9 ps of setup and 2.1 ps of hold, and a port register skew
of 29.3 ps against the target of 30 ps. c7 aimed at a smaller lead for more
room under that limit, and its sign-off slack check failed by 1.2 ps at
in_data[21], so the aim stayed at 26 ps. The rebuild of c6 in the working
build then failed the project's own clock-path slew check at SS, 60.3 ps
at 17 clock pins of the group of clkbuf_leaf_149_clk_lead, which the ECO
had sized from BUFx5 down to BUFx3 to clock it later (sign-off's clock
check reads slew at TT, where it was 40.1 ps). Both steps now pass over a
size whose sink slew at SS exceeds the tree's aim of 55 ps. That is c8,
the layout kept.

5. Result
=========

c8 is the layout of commit 370533f, built by ``make grade-final`` in the
working build (final DEF sha256 7d56c53fe975aded). Its sign-off run with
``--record`` read::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN dap_1g (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim, goals; not applicable: antenna, rebuilt, levels,
    faults, record

The items left open are those of the snoop_storm run (RV-39), on the
pending list. The pending row of the setup miss was removed.

==============================  ===============  ===============
Figure                          grade_release    c8
==============================  ===============  ===============
Setup, func SS                  -19.6 ps         +4.6 ps
Setup, func TT and FF           +34.6, +62.3 ps  +49.0, +70.9 ps
Hold, func FF                   +3.0 ps          +1.8 ps
Port registers from the mean    10.4 ps          29.0 ps
Clock latency, clk SS           239 ps           240 ps
Clock-path slew, SS, own check  51.9 ps          51.7 ps
Power at SS                     74.2 mW          74.2 mW
RVT share, routed               75.5%            75.9%
==============================  ===============  ===============

The margins are thin: 4.6 ps of setup, 1.8 ps of hold and 1.0 ps under
the port register target at sign-off, against 1.5 to 7 ps between the
flow's own timing and sign-off's on the same layout. A change anywhere in
the grade's RTL or settings has to be judged by sign-off's slack and clock
checks again.

Not tried: a hand-built trunk with less insertion delay, and wire as hold
delay. Not checked here: the clock lead's effect on the snoop response
outputs, whose registers were left on the tree.
