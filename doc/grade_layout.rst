..
   ----------------------------------------------------------------------------
   grade_layout.rst
   Layout plan of the 1 GHz grade
   ----------------------------------------------------------------------------

==================================================
dap device-assignment partitioner: 1 GHz layout
==================================================

.. sectnum::
   :suffix: .

Design
======

The 1 GHz grade is laid out afresh from its own synthesis, in the die and
with the pins of release 1.2, so that it takes the same slot in the hub.
It runs the stage scripts of release 1.0 unchanged in a work folder of its
own, with the grade's constraints and the settings in ``grade/settings.tcl``,
which hold only the values that differ from the release. The grade's
functional mode has a core period of 1000 ps, and the ring clock (5.0 ns)
and scan shift (10 ns) are those of the release. Every port budget stays in
ps as the specification gives it, so the snoop ports keep 150 ps of the
cycle inside the block (1000 ps less the 810 ps budget and 40 ps of
uncertainty) and the fabric ports 460 ps.

Floorplan
=========

The die and the pins come from a pin list, ``grade/pins.txt``, which
``make grade-pins`` generates from the final DEF and the hand-off LEF of
release 1.2. The floorplan script takes the die from the list and places
each of the 510 signal pins at its listed centre, layer and size. The
supply pins are those of the grid below, on M9. The outline is given in the
table below.

==============================  ====================================
Item                            Value
==============================  ====================================
Die                             233.712 by 120.960 um, 28,269.8 um2
Core                            229.392 by 116.640 um, 2.16 um margin
Standard cells at floorplan     7,796.6 um2, flops as their scan twins
Macros                          7, 7,022.4 um2
Utilization at floorplan        55.4%
Utilization after repair        60%
==============================  ====================================

The macros stand where the release's floorplan script puts them, because
that script derives their places from the core, which is the same. The
placed timing by unit gave no reason to move them: the way macros' address
and enable, the worst macro ends, kept +57 ps at placement once the slot
grant was registered in front of them, and no path to the table macros
came within 100 ps. The snoop pins stand over the channels between the
ways and at the east end, so the ways cannot move without the pins.

=================================  ===============  ========  ========  ======
Macro                              Master           x um      y um      Orient
=================================  ===============  ========  ========  ======
u_lookup.u_devtab.u_macro          fakeram_256x128  18.576    2.160     R0
u_lookup.u_rmask.u_macro           fakeram_256x128  39.744    2.160     MY
u_lookup.u_wmask.u_macro           fakeram_256x128  72.576    2.160     R0
u_snoop_filter.u_sf_way0.u_macro   fakeram_256x64   114.480   76.800    MY
u_snoop_filter.u_sf_way1.u_macro   fakeram_256x64   146.448   76.800    R0
u_snoop_filter.u_sf_way2.u_macro   fakeram_256x64   167.616   76.800    MY
u_snoop_filter.u_sf_way3.u_macro   fakeram_256x64   199.584   76.800    R0
=================================  ===============  ========  ========  ======

Power grid
==========

The grid is that of the release (specification, section on the power grid
and IR budget): rails on M1 and M2, straps on M5 and M6 at 5.4 um, M7 to M9
at 21.6 um, and M5 straps at 2.7 um over the macros. The static drop budget
is 3% of 0.63 V (19 mV) with the macros at 7.5 and 5.0 mW. The sign-off run
of the grade's layout read a worst static drop of 2.79% on VDD and 2.13% on
VSS, so the release's grid is kept.

Clock structure
===============

The snoop capture registers decide the clock tree. Their input path must
meet hold at FF and setup at SS within 150 ps, and the 5% derates on the
clock paths open a gap between the early and the late arrival of each
register of about 20% of its insertion delay, at both corners. That gap
counts twice on a port path, once at the register nearest the mean arrival
that the port budget counts from, and once at the capture register. The
tree is therefore built for least insertion delay, with LVT cells only and
few levels.

=============================  ============================================
Setting                        Value
=============================  ============================================
Root buffer                    BUFx24_ASAP7_75t_L
Tree buffers                   BUFx12f, BUFx16f and BUFx24, LVT
Macro clock buffers            BUFx12f_ASAP7_75t_L
Leaf clusters                  32 sinks, 60 um across
Skew bound of the builder      40 ps
Slew aim at register pins      55 ps (limit 60 ps at every pin)
=============================  ============================================

The tree of clk has 183 leaf buffers, a depth of 7 to 8 and 687 copies of
clock gates, and the builder estimated 251 to 273 ps of insertion at SS. The
release's tree, with RVT buffers down to BUFx4, 16-sink clusters and a
25 ps bound, gave 354 to 373 ps for the same design.

The snoop capture registers are then clocked ahead of the tree. A capture
register clocked earlier by some amount at FF loses about 1.4 times that
at SS in setup, while the hold it gains at FF saves about 2.2 times as much
at SS in hold buffers. The clock tree stage therefore gives each group of
capture registers under one leaf buffer a buffer of its own, fed from the
net above the leaf or above its parent, and keeps the feed and LVT size
that bring the group nearest 26 ps ahead of the mean arrival at SS, never
more than 28 ps, inside the 30 ps that the targets allow port registers
from it. A group of fewer than seven registers joins the nearest larger
one, and a size whose sink slew exceeds the tree's aim of 55 ps is passed
over. With four as the least size, a group of six under a leaf fed from
another leaf found no feed between 0.6 ps and the cap, kept a full set of
hold buffers and missed setup at SS by 3.3 ps (run record
grade_due_write). The table gives the groups of the final layout, with the lead that
the clock tree stage estimated on placement wires and the size that the ECO
stage left (see the snoop capture window below).

=========================  =========  ============  ===========  ===========
Clock buffer               Registers  Lead at SS    Size, tree   Size, final
=========================  =========  ============  ===========  ===========
clkbuf_leaf_135_clk_lead   17         26.8 ps       BUFx5        BUFx5
clkbuf_leaf_133_clk_lead   14         22.7 ps       BUFx4        BUFx4
clkbuf_leaf_152_clk_lead   24         26.7 ps       BUFx24       BUFx10
=========================  =========  ============  ===========  ===========

Threshold voltage plan
======================

Logic is RVT unless synthesis or repair needs LVT for timing. The clock
tree is LVT. Hold padding is done in LVT buffers only, since the snoop
capture paths need the smallest ratio of delay at SS to delay at FF, and
RVT and LVT delay cells are both about twice as slow at SS as at FF. The
snoop capture registers (``u_snoop_port.in_data``, ``in_valid``) are
SDFHx4_ASAP7_75t_L, whose hold time at FF is 5 to 7 ps below that of the
smaller scan flops at equal setup, and repair may resize scan flops only
to that master. The measured mix of the layout of commit 2dd1fb8
(``make grade-own-checks``) is given below.

====================  ==========  ==========  ==========
Netlist               RVT         LVT         RVT share
====================  ==========  ==========  ==========
Synthesized           46,577      6,150       88.3%
Routed (final DEF)    46,070      14,846      75.6%
====================  ==========  ==========  ==========

Results
=======

The table gives the figures of the grade's layouts in turn, each built by
``make grade-final`` on the grade's RTL, the first three of commit 7b893c1.
Placement is timed with ideal clocks, the later stages on the flow's own
extraction, at SS for setup and at FF for hold, in the functional mode.

==========================  =========  =========  ==========  ==========
Stage                       Setup ps   TNS ps     Hold SS ps  Hold FF ps
==========================  =========  =========  ==========  ==========
Detailed placement          +10.8      0          +21.8       --
Routed, ECO stage, final    -47.3      -1,944     +21.1       +4.4
Sign-off run                -41.3      --         +21.3       +1.6
Final sources, sign-off     -19.6      -618.5     +20.2       +3.0
Capture lead, final timing  +0.8       0          +11.4       +3.3
Capture lead, sign-off      +4.6       0          +13.9       +1.8
Due write, sign-off         -3.3       -13        --          --
Groups of seven, ECO stage  +5.0       0          +10.9       +3.1
Groups of seven, sign-off   +6.5       0          +10.0       +1.5
==========================  =========  =========  ==========  ==========

The sign-off row is the sign-off command's own timing of the layout of
commit 51007ce, which differs only by the flop that the ECO stage now
mirrors (run record grade_signoff). The row of the final sources is the
sign-off run with ``--record`` of the layout of the grade's final sources
(commit 0f7a940), whose write queue reads are bounded (RV-49), built with
the same settings (run record release_2_0). Every end that missed setup
there was one of the 55 snoop capture registers.

The two capture lead rows are the layout of commit 370533f, whose snoop
capture registers take their clock ahead of the tree (clock structure
above), by the flow's final timing and by the sign-off run with
``--record`` in the working build (run record grade_capture_lead). That
layout meets setup and hold at every corner and in both modes, with 4.6 ps
of setup at SS and 1.8 ps of hold at FF. Global routing of the earlier
layouts left an overflow of 1 track on one gcell edge, and detailed routing
3 end-of-line markers at one M2 pin (u_ring_node.frame_kind[1]), which the
ECO stage cleared by mirroring that flop in place and routing its nets
again.

The last three rows are the grade with the due write of release 1.3
(``grade/rtl_write.patch``): its first layout, judged by the sign-off
command's slack check, and the layout of commit 2dd1fb8, whose capture
groups of fewer than seven registers join a larger group, by the flow's ECO
stage and by a whole sign-off run in the working build (run record
grade_due_write). That layout meets setup and hold at every corner and in
both modes, with 6.5 ps of setup at SS, 1.5 ps of hold at FF and the
capture registers 27.3 ps from the mean clock arrival.

Snoop capture window
====================

At the capture register of snp_req_data[0] the pin-to-register path must
take at least 45 ps at FF (early arrival, 134 ps at the reference register
against 169 ps at the capture register, plus 8 ps of uncertainty and the
hold time) and at most 84 ps at SS (late arrival, 271 ps at the reference
register against 227 ps at the capture register, less 40 ps of uncertainty
and 21 ps of setup). A path of LVT buffers takes 2.0 to 2.3 times as long
at SS late as at FF early, so 45 ps at FF means about 100 ps at SS, and no
cell chain fits the window while the capture register is clocked at the
mean arrival. The trials of the tree, threshold and repair settings are
recorded in the run record grade_snoop_window.

The window opens with the clock lead of the capture registers above, which
saves one hold buffer on each path, and with the ECO stage's sizing of the
buffers on those paths. After its hold repair, the ECO gives each group's
clock buffer a size that clocks it later where that gains setup, and each
buffer on a path with less than its setup aim of 5 ps at SS a faster LVT
size. Each change is kept only while hold keeps its margin of 4 ps in every
fast scene and the sink slew stays within its aim. The trials behind this
are recorded in the run record grade_capture_lead.

Flow settings
=============

The grade's settings differ from the release's as listed below, each with
its reason in ``grade/settings.tcl``.

=======================  ================================================
Stage                    Setting
=======================  ================================================
Floorplan                pin_list: die and pins of release 1.2
Scan                     port_register_patterns, port_register_master:
                         snoop capture registers in SDFHx4 LVT
Clock tree               LVT buffers from BUFx12f up, 32-sink clusters,
                         60 um, skew bound 40 ps; snoop capture registers
                         26 ps ahead of the mean, at most 28 ps
Timing repair            hold padding in LVT buffers, RVT delay cells
                         barred, hold aim 4 ps
ECO                      hold aim 4 ps, hold repair may break setup,
                         cells at routing markers mirrored and rerouted,
                         snoop capture paths sized for setup where hold
                         has surplus
=======================  ================================================

The routed layout of the grade's final sources is shown below, drawn by
``make grade-picture``.

.. image:: images/dap_1g_layout.png
   :width: 100%
