=======================================================
dap device-assignment partitioner: integration notes
=======================================================

.. sectnum::
   :suffix: .

Block
=====

``dap`` is one flat hard block in ASAP7 with seven SRAM macros and about
50,000 standard-cell instances, RVT and LVT only. It sits between the hub's
root ports (west), the coherent fabric (east) and the home agent's snoop
interface (north), and is loaded and controlled over the register ring
(south). Its ports, formats, registers and ordering rules are given in the
interface specification, cited below as interface.

Clocks and resets
=================

The block takes two clocks, which need no phase relation.

==========  ==========  ==========  =============================================
Clock       Functional  Scan shift  Notes
==========  ==========  ==========  =============================================
clk         800 MHz     100 MHz     Also clocks root ports, fabric and home agent
ring_clk    200 MHz     100 MHz     Ring clock, asynchronous to clk
==========  ==========  ==========  =============================================

rst_n and ring_rst_n are active low and may be asserted at any time,
asynchronously. Each must stay low for at least 40 ns with both clocks
running, and they may be released in either order. rst_n must reset the
root ports, fabric and home agent together with the block, because the
block abandons every transfer in flight at those ports. ring_rst_n may
reset the ring alone while traffic runs. What each reset does is stated in
interface, section 10.

Port budgets and pin sides
==========================

The budgets are the delays that the chip may spend outside the block, from
the mean clock arrival at the block's port registers. The rest of the cycle
belongs to the block, before the 40 ps setup uncertainty. The Liberty view
carries the block's own insertion delay.

=================  =====  ========  ===============  =================
Interface          Edge   Pin       Outside budget   Inside the block
                          layer
=================  =====  ========  ===============  =================
Root port          West   M4        560 ps           690 ps
Fabric             East   M4        500 ps           750 ps
Snoop              North  M5        810 ps           440 ps
Ring               South  M5        2.0 ns           3.0 ns
Scan               South  M5        2.0 ns in shift  8.0 ns in shift
=================  =====  ========  ===============  =================

The snoop pins lie only in the span of the north edge above the snoop-filter
cluster, in the east part of the block, and stay off the tops of the way
macros. Every input is assumed to be driven
by a BUFx2_ASAP7_75t_R, and every output may carry 4 fF.

Fabric and home agent
=====================

The fabric and home agent must keep rules F1 to F6 of interface, section 8.
In short, the home agent snoops this hub for its own requests too, and
snoops a line only after the block has sampled the completion of the hub's
earlier request for it. A device answers a back-invalidate or invalidating
snoop only after its write-back has been accepted at the root port and
after its own earlier EVC or WB of the line has completed. A snoop answer
with the conflict flag set may be stale, and the home agent snoops again
after acting on it, except for a snoop that serves the hub's own RDS or
RDO. A snoop can answer HIT_E for a line that the filter has already given
up while its back-invalidate is open. The fabric
completes every request and back-invalidate, returns credits without waiting
on completions, grants no credit until 4 cycles after rst_n rises, and
samples fab_req whenever fab_req_valid is high. The credit pool must hold at
least the fabric's credit return latency plus 3 cycles for full rate
(specification, section 16.7).

A root port must resend a request rejected with reason RETRY if it still
wants it. The rejects are counted in CNT_RETRY. WB and EVC are never
rejected RETRY, and wait at R3 instead when the block has no room for them.

Ring master
===========

The ring master must keep at most one command on the ring and wait for its
answer before sending the next. The words of a frame may have gaps. The block's node number is the parameter
RING_NODE_ID, 1 by default, and must be unique on the ring. After ring_rst_n
rises the master must send no word before the fourth rising ring_clk edge.

A command answered CORE_RESET must be sent again once the core is out of
reset. The core may have been reset after it had done the command, so a
table write may already have been done, and sending it again is harmless. After a ring reset the answer to the last command
may be lost, so the master reads back a register or row to learn whether a
write took effect.

Bring-up
========

After power-up the table macros hold random data. The sequence below brings
the block into service.

1. Hold rst_n and ring_rst_n low for at least 40 ns with both clocks
   running, then release them.
2. Read the ID register over the ring until it answers OK. The snoop filter
   initializes itself in 256 cycles, and rp_req_ready and snp_req_ready rise
   when it has finished.
3. Write all 256 rows of the device table, the read-mask table and the
   write-mask table with TABLE_WRITE. Every row must be written, because a
   request from an unwritten bus or granule reads random permissions.
4. Set CONTROL.enable. Until then every request is rejected DISABLED.

A core reset alone clears CONTROL.enable but keeps the tables, so after it
only step 4 is needed, once the ring answers OK again. A ring reset alone
needs nothing.

A device is moved by writing MOVE with its bus, device and new domain, and
polling MOVE_STATUS until its state is done or error. Only one move runs at
a time. During a move the device's requests beyond eight are rejected RETRY,
and a table write to its bus's device-table row is answered BUSY. The length
of a move is derived in the specification, section 16.5.

After a move, and until the next one starts, a WB or EVC of the moved
device that only its previous domain permits is still forwarded in that
domain, because a write-back can still be on the link. Software that needs
a hard cut between the domains must quiesce the device, with its caches
flushed, before it writes MOVE.

Power
=====

The supply pins are VDD and VSS, as vertical M9 straps 1.6 um wide at a
21.6 um pitch across the block. M8 and M9 carry power only, and no chip
signal may cross the block.

=====================================  ===========  ================
Load at SS, 0.63 V                     Power        Current
=====================================  ===========  ================
Table macro, 256x128, each of 3        6 mW         9.5 mA
Filter macro, 256x64, each of 4        4 mW         6.3 mA
Seven macros                           34 mW        54 mA
Whole block, workload activity         58.9 mW      94 mA
=====================================  ===========  ================

The block's share of the static IR-drop limit is 3% (19 mV) on each rail,
measured from its M9 pins to the cells and macros. The chip's drop down to
those pins adds to it and must fit within the chip's own share.

Scan
====

The block has full scan with nine chains. Eight run on clk (scan_in[7:0] to
scan_out[7:0]) and one on ring_clk (scan_in[8] to scan_out[8]). The chains are stitched after the first placement and again by clock net
once the clock tree is built, which fixes their lengths:
1,406 to 1,422 flops on each clk chain and 212 on the ring_clk chain in the
signed-off layout. In scan shift, scan_en and test_mode are both 1 and both
clocks run at 100 MHz. scan_en drives the test enable of every clock gate.
test_mode holds the chip enable and write enable of the seven macros low,
so that scan capture never writes the tables or the filter. The reset
synchronizers have no test-mode bypass, and rst_n and ring_rst_n reach only
their first stages. In the functional mode scan_en and test_mode must be
held at 0.

Hand-off views
==============

``make handoff`` builds the views below of release 1.3 into
``build/eco3/dap/handoff/`` from its final database, laid out afresh in the
die and pins of release 1.2 (run record release_1_3), and those of release
1.2 into ``build/eco2/dap/handoff/`` and of the grade into
``build/grade/dap/handoff/``. ``make views`` builds the same views of release
1.0 into ``build/dap/handoff/``. Release 1.3 keeps the pins of release 1.2,
but not its placement or clock tree, so a top that was timed with the views
of release 1.2 must read those of release 1.3. The ECO stage between routing and
fill times the routed layout on extracted wires in both modes at SS and FF
and mends what fails there. Each view that carries timing is written in a
session of its own, one corner or one mode at a time, after that session has
read the extracted parasitics.

The views and the way each is made are listed below.

=======  ====================================  ================================================
View     Files                                 Made by
=======  ====================================  ================================================
GDS      ``dap.gds``                           KLayout merge of the final DEF
LEF      ``dap.lef``                           write_abstract_lef with every used layer blocked
Liberty  ``dap.SS.lib dap.TT.lib dap.FF.lib``  write_timing_model, one session a corner, from
                                               the functional SDC without set_driving_cell
Netlist  ``dap.v``                             write_verilog without taps, decap and fill
Netlist  ``dap_phys.v``                        write_verilog with every instance
SPEF     ``dap.SS.spef dap.TT.spef``           Extraction with the platform's RC rules
         ``dap.FF.spef``
SDC      ``dap_func.sdc dap_shift.sdc``        write_sdc from a session of each mode
=======  ====================================  ================================================

Two checks run with every ``make handoff``. ``lef-check``
(``scripts/check_lef.py``) compares the names, directions, uses, layers and
shapes of the LEF pins with the pins of the final DEF, the LEF size with the
die, and the obstructed layers with the metal layers that carry wires or pins
in the DEF. ``sdc-check`` (``scripts/check_sdc.tcl``) reads each written SDC
in a fresh session on ``dap.v`` and the SS parasitics. It fails on any
``source`` line and requires the clocks, the timed inputs and outputs and the
worst setup and hold slack of the session that wrote the file. Each check
rejects its bad cases in ``tests/cases/``.

The results of the hand-off rule (``make views`` in the ECO's work folder,
which ``make handoff`` runs) in the working build of commit f98c755 are
given below.

==========  ==============================================================
Check       Result
==========  ==============================================================
lef-check   512 pins and 531 shapes equal, obstructions on M1 to M9
sdc-check   func: 2 clocks, 238 inputs, 250 outputs, setup +4.1 ps and
            hold +26.0 ps by the flow's extraction, the same as written
            shift: 2 clocks, 238 inputs, 250 outputs, setup +7,235.8 ps,
            hold +26.0 ps, the same as written
==========  ==============================================================

The 238 timed inputs are every input but the two clocks, scan_en and
test_mode, which are held by case analysis, and the 18 reserved bits of the
completion and snoop request words, which no register reads.

Limits of the views
-------------------

The fakeram macros have no layout, so they stay black boxes in the GDS, and
the chip merges their own GDS.

The LEF obstructs every layer from M1 to M9 across the whole die, so no chip
wire can cross the block. The obstructions also cover the pin shapes on the
same layers, the M9 supply straps included. A router at the top that reads an
obstruction over a pin as a blockage needs the pin shapes cut out of it. The
pins carry no antenna data, so the top's antenna check does not see the gate
area behind the block's inputs.

The Liberty views describe the functional mode only. They leave out the
clock crossing exceptions, which name a clock with ``-to`` and constrain
paths inside the block alone. The setup and hold arcs carry the block's 5%
OCV derate and the 10% derate of the fakeram cells, but no clock
uncertainty. The clock-to-output and clock tree arcs carry no derate, so the
top must apply its own to them. A trial model of the layout of commit 7d423c3 written with
both derates at 1.0 had the same clock-to-output tables, and setup and hold
figures about 20 ps lower at SS.

The fakeram macros have typical views only. No port path starts or ends at a
macro pin at any corner (the hand-off sessions count 0 and 0), so the port
arcs do not rest on them. The figures of the model that cover internal paths,
such as the minimum period of each clock, do, with their 10% derate.

The platform's RC rules have a single corner, so the three SPEF files carry
the same parasitics, and only the libraries differ between corners.

Each SDC states its port budgets as delays from the clock pin of one register
(``-reference_pin``), the one nearest the mean clock arrival at SS on the
extracted tree. The project SDC chooses that register anew in every session
that reads it, from the corners that the session has loaded, whereas the
written file keeps the choice of the SS session at every corner.

Port timing
-----------

The three tables below are generated by ``scripts/port_timing.py`` (``make
port-timing``) from the three Liberty views and the written ``dap_func.sdc``,
whose ``-max`` port delays are the budgets of the specification. The figures
are those of release 1.3, from the hand-off rule in the working build of
commit 9399af9 (setup +56.3 ps, hold +6.9 ps at sign-off). They are in ps
from the clock edge at the block's clock port, with 20 ps of transition at
the clock and data pins and 4 fF outside each output. Setup and hold are
the worst over the ports of the group.

The input table gives the setup and hold of each input group beside its
budget.

=========================  =========  ========  ========  ========  =======  =======  =======
Inputs                     Budget ps  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=========================  =========  ========  ========  ========  =======  =======  =======
Root-port request          560        -63       -59       -51       236      170      135
Fabric credit, completion  500        -115      -89       -73       243      174      138
Snoop request              810        -47       -48       -46       254      181      141
Ring in                    2000       530       338       232       60       47       38
Scan in, chains 0 to 7     500        -86       -74       -66       258      182      139
Scan in, chain 8           2000       42        26        14        40       28       24
=========================  =========  ========  ========  ========  =======  =======  =======

The output table gives the largest (late) and smallest (early)
clock-to-output delay of each output group beside its budget.

=======================  =========  =======  =======  =======  ========  ========  ========
Outputs                  Budget ps  Late SS  Late TT  Late FF  Early SS  Early TT  Early FF
=======================  =========  =======  =======  =======  ========  ========  ========
Root-port ready, reject  560        593      403      297      448       313       235
Fabric request           500        781      541      403      518       361       270
Snoop ready, response    810        555      380      282      460       324       245
Ring out                 2000       490      324      230      339       233       171
Scan out, chains 0 to 7  500        570      392      291      456       318       240
Scan out, chain 8        2000       363      248      182      352       241       177
=======================  =========  =======  =======  =======  ========  ========  ========

The clock table gives the range of insertion delay from each clock port to
the registers.

========  ===============  ===============  ===============
Clock     Insertion SS ps  Insertion TT ps  Insertion FF ps
========  ===============  ===============  ===============
clk       281 to 350       202 to 254       156 to 199
ring_clk  138 to 165       101 to 116       78 to 89
========  ===============  ===============  ===============

An input meets setup when it arrives at the port no later than the period
less its setup figure and the top's setup uncertainty, and meets hold when it
changes no earlier than its hold figure plus the hold uncertainty. The
budgets count from the mean clock arrival at the port registers, which lies
within the insertion range of the clock table. The root-port request at SS,
for example, may arrive up to 1,273 ps (1,250 + 63 - 40) after the clock edge
at the port. Its budget ends 560 ps after the mean register arrival, which
lies between 281 and 350 ps, so at most 910 ps after that edge.

Port timing of the 1 GHz grade
------------------------------

The grade (release 2.0) takes the same pins and budgets at a core period of
1,000 ps. Its tables below come from the same script on the grade's
hand-off views (``make grade-handoff``), built in the working build of
commit 2dd1fb8 from the layout that the grade's sign-off run read. Its
clock tree is LVT and shallower, so its insertion delay is about 100 ps
below that of release 1.3. The snoop capture registers take their clock
about 26 ps ahead of the other registers, which sets the lower end of the
clock table's range. The Liberty views carry no derate on their
clock-to-output arcs, and the sign-off run, which applies the derates,
meets setup and hold at every corner.

The input table gives the setup and hold of each input group beside its
budget.

=========================  =========  ========  ========  ========  =======  =======  =======
Inputs                     Budget ps  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=========================  =========  ========  ========  ========  =======  =======  =======
Root-port request          560        -32       -36       -35       167      130      110
Fabric credit, completion  500        -74       -68       -59       177      136      115
Snoop request              810        -112      -91       -76       201      154      124
Ring in                    2000       540       345       241       53       48       43
Scan in, chains 0 to 7     500        -70       -58       -53       204      152      126
Scan in, chain 8           2000       90        54        33        -4       -0       6
=========================  =========  ========  ========  ========  =======  =======  =======

The output table gives the late and early clock-to-output delay of each
output group beside its budget.

=======================  =========  =======  =======  =======  ========  ========  ========
Outputs                  Budget ps  Late SS  Late TT  Late FF  Early SS  Early TT  Early FF
=======================  =========  =======  =======  =======  ========  ========  ========
Root-port ready, reject  560        411      296      231      335       245       193
Fabric request           500        557      396      305      405       295       232
Snoop ready, response    810        339      251      201      306       229       184
Ring out                 2000       417      282      206      267       191       147
Scan out, chains 0 to 7  500        508      359      274      355       259       202
Scan out, chain 8        2000       312      218      164      301       211       159
=======================  =========  =======  =======  =======  ========  ========  ========

The clock table gives the range of insertion delay from each clock port to
the registers.

========  ===============  ===============  ===============
Clock     Insertion SS ps  Insertion TT ps  Insertion FF ps
========  ===============  ===============  ===============
clk       197 to 261       150 to 197       123 to 162
ring_clk  109 to 129       84 to 98         70 to 81
========  ===============  ===============  ===============
