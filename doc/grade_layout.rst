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

The tree of clk has 195 leaf buffers, a depth of 7 and 904 copies of clock
gates, and the builder estimated 256 to 280 ps of insertion at SS. The
release's tree, with RVT buffers down to BUFx4, 16-sink clusters and a
25 ps bound, gave 354 to 373 ps for the same design.

Threshold voltage plan
======================

Logic is RVT unless synthesis or repair needs LVT for timing. The clock
tree is LVT. Hold padding is done in LVT buffers only, since the snoop
capture paths need the smallest ratio of delay at SS to delay at FF, and
RVT and LVT delay cells are both about twice as slow at SS as at FF. The
snoop capture registers (``u_snoop_port.in_data``, ``in_valid``) are
SDFHx4_ASAP7_75t_L, whose hold time at FF is 5 to 7 ps below that of the
smaller scan flops at equal setup, and repair may resize scan flops only
to that master. The measured mix is given below.

====================  ==========  ==========  ==========
Netlist               RVT         LVT         RVT share
====================  ==========  ==========  ==========
Synthesized           46,906      6,318       88.1%
Routed (final DEF)    48,544      13,107      78.7%
====================  ==========  ==========  ==========

Results
=======

The table gives the figures of the layout of commit 7b893c1, built by
``make grade-final`` on the grade's RTL. Placement is timed with ideal
clocks, the later stages on the flow's own extraction, at SS for setup and
at FF for hold, in the functional mode.

==========================  =========  =========  ==========  ==========
Stage                       Setup ps   TNS ps     Hold SS ps  Hold FF ps
==========================  =========  =========  ==========  ==========
Detailed placement          +10.8      0          +21.8       --
Routed, ECO stage, final    -47.3      -1,944     +21.1       +4.4
Sign-off run                -41.3      --         +21.3       +1.6
Final sources, sign-off     -19.6      -618.5     +20.2       +3.0
==========================  =========  =========  ==========  ==========

The sign-off row is the sign-off command's own timing of the layout of
commit 51007ce, which differs only by the flop that the ECO stage now
mirrors (run record grade_signoff). The last row is the sign-off run with
``--record`` of the layout of the grade's final sources (commit 0f7a940),
whose write queue reads are bounded (RV-49), built with the same settings
(run record release_2_0). Every end that misses setup is one of the 55
snoop capture registers.
Every other path of the block meets setup at 1.0 ns, and every path meets
hold at every corner. Global routing left an overflow of 1 track on one
gcell edge. Detailed routing left 3 end-of-line markers at one M2 pin
(u_ring_node.frame_kind[1]), which the ECO stage cleared by mirroring that
flop in place and routing its nets again.

Snoop capture window
====================

At the capture register of snp_req_data[0] the pin-to-register path must
take at least 45 ps at FF (early arrival, 134 ps at the reference register
against 169 ps at the capture register, plus 8 ps of uncertainty and the
hold time) and at most 84 ps at SS (late arrival, 271 ps at the reference
register against 227 ps at the capture register, less 40 ps of uncertainty
and 21 ps of setup). A path of LVT buffers takes 2.0 to 2.3 times as long
at SS late as at FF early, so 45 ps at FF means about 100 ps at SS, and no
cell chain fits the window. The layout therefore meets hold and misses
setup there by up to 47 ps, with at most 97 ps of hold buffers on a snoop
input at SS. The trials behind this are recorded in the run record
grade_snoop_window.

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
                         60 um, skew bound 40 ps
Timing repair            hold padding in LVT buffers, RVT delay cells
                         barred, hold aim 4 ps
ECO                      hold aim 4 ps, hold repair may break setup,
                         cells at routing markers mirrored and rerouted
=======================  ================================================

The routed layout of the grade's final sources is shown below, drawn by
``make grade-picture``.

.. image:: images/dap_1g_layout.png
   :width: 100%
