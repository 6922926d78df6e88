..
   ----------------------------------------------------------------------------
   hold_buffers.rst
   Hold buffers by path class, cut at their cause
   ----------------------------------------------------------------------------

==============================================
Run record: hold buffers by path class
==============================================

1. Finding
==========

The sign-off run of commit e982768 held 5,044 hold buffers, 3,230 from
timing repair and 1,814 from the repair at global route, with a hold margin
of 15 ps on top of the 8 ps uncertainty. The first routed run at 80 tracker
entries (route_te80_base) held 4,667. Each buffer was classed by
``scripts/hold_classes.tcl``, which follows it back to the start of its path
and forward to the pins behind it. Every one was inserted against the fast
corner: the worst hold slack at SS was +33 to +37 ps in these runs, so no SS
endpoint asked for a buffer. The repair session leaves scan_en free, so the
classes into SI are the shift mode's paths and the rest are the functional
mode's.

The table gives the classes of both runs on the final database.

===================================  ===========  ===============
Class                                e982768      route_te80_base
===================================  ===========  ===============
Scan shift, flop output into SI      3,947        3,753
Scan shift, other paths into SI      61           34
Functional, register to register     536          483
Into the macros                      375          224
Ports                                125          173
Total                                5,044        4,667
===================================  ===========  ===============

2. Diagnosis
============

Four of every five buffers sat between a flop's output and the next flop's
scan input. The script's pair count on route_te80_base shows why::

    scan pairs               pairs  buffered   mean skew ps   late capture
    one clock net             2714         8           -0.0           1349
    two clock nets            8750      3174            0.0           4343

The chains were stitched by location after global placement, before the
tree existed, so three pairs in four joined flops on two different leaf
nets. Such a pair carries the skew between the two leaves into a check
whose data path is only the flop's clock-to-output, and one in three needed
a buffer. Pairs on one clock net almost never did.

The margin of 15 ps had no derivation. ``scripts/hold_slacks.tcl`` timed every
endpoint of route_te80_base at FF on the global routes and on the extracted
wires, and ``scripts/hold_margin.py`` compared the two::

    within 30 ps when routed  10074
    loss mean                 -0.4 ps
    loss 99th percentile      3.3 ps
    loss 99.9th percentile    6.8 ps
    loss worst                13.6 ps

The largest losses were at the write data of the table macros, whose pins
lie on the macros' west edges and are reached by long M4 wires. Sign-off's
extraction read 1.1 ps below the flow's at the worst hold path of e982768
(+7.6 against +8.7 ps).

3. Fixes
========

- The clock-tree stage restitches every chain once the tree is built
  (``flow/scan_chains.tcl``, ordered by clock net). The flops of one clock
  net are taken in one run, and the groups follow the column and snake order
  of the first stitch by their centres. Chain lengths stay within 15 flops
  of each other.
- The hold margin is 8 ps, the 99.9th percentile of the loss plus sign-off's
  offset, rounded up (``flow/settings.tcl``). The endpoints that lose more
  stood well above the margin when routed, and the ECO stage mends any
  that end below zero.
- The router's hold repair by default also pads ends that meet the margin
  narrowly, to keep slack in hand. The margin already covers what the
  wires take later, so the repair stages now pad only the ends that miss it
  (an option of the router's own, in the tool hooks).

4. Result
=========

The table gives the routed runs at 80 entries, timed by the flow on
extracted wires (report_final). Run route_te80_chains has the restitch
alone, route_te80_margin the margin too, and route_te80_missed all three
fixes together with the step 5 fix of the move engine (design review RV-2),
which changed synthesis slightly.

================================  ========  ========  ========  ========
Figure                            base      chains    margin    missed
================================  ========  ========  ========  ========
Scan shift, flop output into SI   3,753     269       156       51
Scan shift, other paths into SI   34        3         1         1
Functional, register to register  483       448       331       230
Into the macros                   224       433       228       166
Ports                             173       156       156       106
Hold buffers in all               4,667     1,309     872       554
Scan pairs on one clock net       2,714     10,292    10,292    10,289
Setup at SS                       +109.6    +64.5     +133.1    +54.4
Hold at FF                        +6.8      +7.9      +4.1      +5.0
Routed logic instances            62,647    --        58,555    58,871
================================  ========  ========  ========  ========

Slack is in ps. Sign-off judged the layout of route_te80_missed, rebuilt
unchanged in a fresh clone of commit 7867fc3, at +58.7 ps of setup (SS) and
+2.1 ps of hold (FF), 2.9 ps below the flow's own hold figure. The ECO stage
then got a hold aim of 8 ps on its extraction, which padded 27 more ends
with 36 buffers and left +4.9 ps at sign-off in the release run (run record
release), with 583 hold buffers in all. In
route_te80_missed the ECO stage found one hold end at
-1.7 ps (FF) and one slew pin 2.7 ps over its limit on the extracted wires,
and mended both with seven HB1xp67 buffers and one resized cell, 15 nets
rerouted (its hold figure is after the ECO). The other runs had no ECO stage.

The hold buffers fell from 7.4% to 0.9% of the routed logic instances. The
classes that remain have causes of their own, which were left as they are:

- Ports: the inputs' minimum delay of 0 ps counts from the reference
  register at the mean arrival, and OCV takes 5% of a 350 ps insertion
  delay from each side of the check, so a short input path needs about
  20 ps of delay.
- Macros: the fakeram view asks 50 ps of hold at every input and corner,
  and each macro's clock buffer stands beside a leaf buffer, about one
  buffer delay behind the registers that feed it.
- Register to register: short paths between registers on different leaf
  nets or gate copies.

Setup at SS moves by tens of ps from run to run, on the snoop inputs. Their
810 ps budget leaves 440 ps inside the block, and the hold buffers that the
FF corner asks of them (an HB4xp67 of 121 ps at SS among them, in the run
with the restitch alone) lie on the worst setup path. The slack stayed
positive in every run. Detailed routing ended with no violation in all three runs,
and global routing with an overflow of one or two tracks on two gcell
edges, near x = 130 um, which detailed routing resolved.
