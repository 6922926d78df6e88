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

A command answered CORE_RESET has done nothing and must be sent again once
the core is out of reset. After a ring reset the answer to the last command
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
Whole block, workload activity         57.4 mW      91 mA
=====================================  ===========  ================

The block's share of the static IR-drop limit is 3% (19 mV) on each rail,
measured from its M9 pins to the cells and macros. The chip's drop down to
those pins adds to it and must fit within the chip's own share.

Scan
====

The block has full scan with nine chains. Eight run on clk (scan_in[7:0] to
scan_out[7:0]) and one on ring_clk (scan_in[8] to scan_out[8]). The chain
lengths are fixed when the chains are stitched after the first placement:
1,211 to 1,214 flops on each clk chain and 212 on the ring_clk chain in the
signed-off layout. In scan shift, scan_en and test_mode are both 1 and both
clocks run at 100 MHz. scan_en drives the test enable of every clock gate.
test_mode holds the chip enable and write enable of the seven macros low,
so that scan capture never writes the tables or the filter. The reset
synchronizers have no test-mode bypass, and rst_n and ring_rst_n reach only
their first stages. In the functional mode scan_en and test_mode must be
held at 0.

Hand-off views
==============

``make handoff`` builds the views below from the routed database.

==========  ===================================================================
View        Content
==========  ===================================================================
GDS         Full layout with the macros merged
LEF         Abstract with pins, obstructions and the M9 supply straps
Liberty     Timing model at the SS, TT and FF corners
Netlist     Verilog netlist of the routed block with scan chains
SPEF        Parasitics of the routed block
SDC         Constraints of the functional and scan shift modes
==========  ===================================================================
