=============================================
dap device-assignment partitioner: interface
=============================================

.. sectnum::
   :suffix: .

Design
======

``dap`` sits between the root ports of a partitioned I/O hub and its
coherent fabric. It forwards each permitted root-port request to the fabric
tagged with its domain, rejects the others, answers the home agent's snoops
from its snoop filter and is loaded and controlled over a register ring.
This document gives what is seen at its ports and registers. Structure,
timing and the derivation of its sizes are given in the specification.

Ports
=====

Budgets are the input or output delay in the functional mode, counted from
the mean clock arrival at the port registers. Minimum delays are 0, every
input is driven by a BUFx2_ASAP7_75t_R and every output carries 4 fF. Every
output comes from a register and every input enters one directly.

==============  ===  =====  ========  =====  =======  ======================================================
Name            Dir  Width  Clock     Edge   Budget   Description
==============  ===  =====  ========  =====  =======  ======================================================
clk             in   1      ..        South  ..       Core clock, 800 MHz
rst_n           in   1      async     South  ..       Core reset, active low
ring_clk        in   1      ..        South  ..       Ring clock, 200 MHz, asynchronous to clk
ring_rst_n      in   1      async     South  ..       Ring reset, active low
rp_req_valid    in   1      clk       West   560 ps   Request valid
rp_req_ready    out  1      clk       West   560 ps   Request ready, from a register
rp_req_hdr      in   128    clk       West   560 ps   Request header (section 3.1)
rp_rej_valid    out  1      clk       West   560 ps   Reject valid, one cycle per reject
rp_rej_data     out  32     clk       West   560 ps   Reject word (section 3.3)
fab_req_valid   out  1      clk       East   500 ps   Request or back-invalidate to the fabric, one cycle each
fab_req_hdr     out  128    clk       East   500 ps   Header (section 3.2)
fab_req_domain  out  4      clk       East   500 ps   Domain of the request, or old domain of the line
fab_req_tid     out  7      clk       East   500 ps   Tracker ID
fab_req_credit  in   1      clk       East   500 ps   One credit per cycle high
fab_cpl_valid   in   1      clk       East   500 ps   Completion valid, one cycle per completion
fab_cpl_data    in   16     clk       East   500 ps   Completion word (section 3.4)
snp_req_valid   in   1      clk       North  810 ps   Snoop valid
snp_req_ready   out  1      clk       North  810 ps   Snoop ready, from a register
snp_req_data    in   64     clk       North  810 ps   Snoop request (section 3.5)
snp_rsp_valid   out  1      clk       North  810 ps   Snoop response valid, one cycle per response
snp_rsp_data    out  32     clk       North  810 ps   Snoop response (section 3.6)
ring_in_valid   in   1      ring_clk  South  2.0 ns   Ring word valid
ring_in_data    in   32     ring_clk  South  2.0 ns   Ring word (section 3.8)
ring_out_valid  out  1      ring_clk  South  2.0 ns   Ring word valid
ring_out_data   out  32     ring_clk  South  2.0 ns   Ring word
scan_en         in   1      ..        South  ..       Scan shift enable, also opens every clock gate
test_mode       in   1      ..        South  ..       Test mode, holds the macros' enables low
scan_in         in   9      both      South  2.0 ns   Scan inputs, [7:0] on clk and [8] on ring_clk (shift)
scan_out        out  9      both      South  2.0 ns   Scan outputs, as scan_in (shift)
==============  ===  =====  ========  =====  =======  ======================================================

A transfer on rp_req, fab_req and snp_req takes place at a rising clk edge
at which valid is high and, where the port has one, ready is high. fab_req
has no ready, and the fabric samples it at every edge at which
fab_req_valid is high. In the functional mode scan_en and test_mode must be
0.

Formats
=======

Request header
--------------

The request header is carried on rp_req_hdr and, for a forwarded request,
unchanged on fab_req_hdr.

=========  ==================================================================
Bits       Field
=========  ==================================================================
[127:120]  Bus
[119:115]  Device
[114:112]  Function
[111:108]  Opcode
[107:96]   Root-port tag
[95:46]    Length and attributes, passed through
[45:0]     Byte address. Line [45:6], set [13:6], filter tag [45:14],
           mask row [45:38], mask lane [37:35]
=========  ==================================================================

Bus, device and function form the 16-bit requester ID. The opcode chooses
the mask that is checked and the filter update that the completion makes.

======  ====  ======  =============================================
Opcode  Name  Mask    Filter update (section 5.2)
======  ====  ======  =============================================
0       RD    read    none
1       WR    write   none
2       RDS   read    allocate in S, or add a sharer
3       RDO   write   allocate in E
4       EVC   read    remove a sharer
5       WB    write   free the line
6..15   ..    ..      rejected with reason BAD_OPCODE
======  ====  ======  =============================================

RDS, RDO, EVC and WB are coherent requests.

Fabric request and back-invalidate
----------------------------------

A forwarded request carries its own header on fab_req_hdr, the requester's
domain on fab_req_domain and its request entry (0 to REQ_ENTRIES - 1, 0 to
84 with 80 tracker entries) on fab_req_tid. A WB or EVC of the last moved
device that only its previous domain permits carries that previous domain
(section 9.6). A back-invalidate carries the
header below, the old domain of the line on fab_req_domain, and 112 + k for
back-invalidate entry k (112 to 127) on fab_req_tid.

=========  ===============================
Bits       Back-invalidate header
=========  ===============================
[127:112]  0
[111:108]  8 (BINV)
[107:46]   0
[45:6]     Line
[5:0]      0
=========  ===============================

Reject
------

A reject is one word on rp_rej_data, with the fields below.

=======  =========================================
Bits     rp_rej_data
=======  =========================================
[31:28]  Reason
[27:12]  Requester ID
[11:0]   Root-port tag
=======  =========================================

The reasons are the following.

======  ==========  ==========================================================
Reason  Name        Cause
======  ==========  ==========================================================
1       DISABLED    CONTROL.enable is 0
2       BAD_OPCODE  Opcode 6 to 15
3       NO_READ     Read mask bit of the domain is 0 (RD, RDS, EVC)
4       NO_WRITE    Write mask bit of the domain is 0 (WR, RDO, WB)
5       RETRY       Hold buffer full, line busy, or no update place or entry.
                    RD, WR, RDS and RDO only.
======  ==========  ==========================================================

Reason 0 is never sent.

Completion
----------

A completion is one word on fab_cpl_data.

=======  ======================================================================
Bits     fab_cpl_data
=======  ======================================================================
[15:9]   Tracker ID
[8:1]    Reserved, ignored
[0]      Error. The entry retires and makes no filter update.
=======  ======================================================================

Snoop request
-------------

A snoop request is one word on snp_req_data.

=======  ======================================================================
Bits     snp_req_data
=======  ======================================================================
[63:52]  Snoop ID
[51:50]  Type: 0 QUERY, 1 SHARE, 2 INVALIDATE, 3 treated as QUERY
[49:40]  Reserved, ignored
[39:0]   Line
=======  ======================================================================

Snoop response
--------------

A snoop response is one word on snp_rsp_data.

=======  ======================================================================
Bits     snp_rsp_data
=======  ======================================================================
[31:20]  Snoop ID
[19:18]  Result: 0 MISS, 1 HIT_S, 2 HIT_E, 3 UNCORRECTABLE
[17:14]  Domain of the hit entry, 0 on a miss or uncorrectable
[13]     Conflict
[12:10]  Sharer count of the hit entry, 0 on a miss or uncorrectable
[9:0]    0
=======  ======================================================================

Snoops are answered in the order in which they are accepted.

Filter word
-----------

Each way of each set holds a 64-bit codeword, which the ring reads and
writes raw. Its check bits are defined in the specification, section 16.9.

=======  ======================================================================
Bits     Field
=======  ======================================================================
[31:0]   Tag, line [39:8]
[35:32]  Domain
[37:36]  State: 0 I, 1 S, 2 E
[40:38]  Sharer count, 1 to 7
[56:41]  0
[62:57]  Check bits c[5:0]
[63]     Overall parity
=======  ======================================================================

A way is valid when its state is S or E and its word is correctable. The
all-zero codeword is a clean invalid way, and a freed way is written as it.

Ring frames
-----------

A frame is five 32-bit words, each marked by ring_in_valid (or
ring_out_valid): a header, then data[31:0], data[63:32], data[95:64] and
data[127:96]. The words of a frame may have gaps, in which valid is low, and
the node counts valid words.

=======  ======================================================================
Bits     Frame header
=======  ======================================================================
[31:28]  Node
[27]     Answer: 0 command, 1 answer
[26:24]  Command (section 7)
[23:20]  Status, in answers (section 7)
[19:16]  Table: 0 device table, 1 read masks, 2 write masks, 4 to 7 filter
         way 0 to 3
[15:8]   Register address, or table row
[7:0]    Sequence tag, echoed in the answer
=======  ======================================================================

A device-table row holds the domain of device n in bits [4n+3:4n]. A mask
row holds lane n in bits [16n+15:16n], and bit d of a lane is the
permission of domain d. A filter-way row is the codeword in data[63:0], with
data[127:64] zero.

Request outcomes
================

Every request accepted on rp_req is either forwarded on fab_req or rejected
on rp_rej, exactly once. At R3 the first rule below that applies decides.

====  =======================================================================  ====================
Rule  Condition                                                                Outcome
====  =======================================================================  ====================
1     CONTROL.enable is 0                                                      DISABLED
2     Opcode above 5                                                           BAD_OPCODE
3     Mask bit of the requester's domain is 0, and for a WB or EVC of the      NO_READ or NO_WRITE
      last moved device also that of its previous domain (section 9.6)
4     Marked at R0 because the hold buffer was full                            RETRY
5     RDS or RDO whose line is busy (section 9.1)                              RETRY
6     RDS or RDO with no allocation place free                                 RETRY
7     RD, WR, RDS or RDO with no request entry free. They count as full at     RETRY
      83 entries held by them (REQ_ENTRIES - 2)
8     EVC or WB with no request entry or no release place free                 Stall, decide again
9     No credit, or a back-invalidate takes the egress in this cycle           Stall, decide again
10    Otherwise                                                                Forward
====  =======================================================================  ====================

WB and EVC are never rejected RETRY, because by rule F3 a back-invalidate
may complete once the WB has been accepted, and a retried WB would lose its
data. A stalled WB or EVC waits only for WB and EVC completions and
release-queue writes. A request that stalls keeps the outcome of its line
compare (section 9.1).

Forwarded requests and rejects each leave in the order in which their
requests were accepted. A held request of a moving device leaves after the
move, behind requests accepted after it (section 9.6).

An EVC or WB is forwarded with its filter update skipped when its line is
busy with an RDS, RDO or back-invalidate (section 9.1). A skipped update
leaves the line recorded, which is safe.

Snoop filter behaviour
======================

Snoops
------

A snoop answers from the filter as it stands after every write decided by
the filter operations ahead of it. The result is HIT_S or HIT_E for a valid
way whose tag and set match the line, MISS otherwise, and UNCORRECTABLE when
any way of the set holds an uncorrectable word. The conflict flag is set
when the line is busy in the tracker or has a pending update (section 9.2).
A snoop that finds no valid way for its line while a back-invalidate of the
line is busy answers HIT_E with that back-invalidate's domain, count 0 and
the conflict flag, so that the home agent treats the old holders as owners.
When several back-invalidates of the line are busy, the lowest entry gives
the domain.

The effect of each snoop on the filter is given below.

================  ==================  ========================================
Type              Filter result       Effect on the filter
================  ==================  ========================================
QUERY, type 3     any                 None
SHARE             HIT_E               State S, count 1
SHARE             HIT_S               None
INVALIDATE        HIT_S or HIT_E      Way freed
any               MISS                None
any               UNCORRECTABLE       None
================  ==================  ========================================

A HIT_E that is answered for a busy back-invalidate changes nothing.

Updates
-------

A coherent request's update is applied when its completion has been
sampled, unless the completion reports an error or the update was skipped.
"Present" means a valid way holds the line, and "same domain" that its
domain is the request's domain.

======  =========================  ============================================
Opcode  Line in the filter         Effect
======  =========================  ============================================
RDS     present, same domain       State S, count = min(count + 1, 7)
RDS     present, other domain      Back-invalidate to the old domain, then
                                   new domain, S, count 1
RDS     absent                     Allocate S, count 1
RDO     present, same domain       State E, count 1
RDO     present, other domain      Back-invalidate to the old domain, then
                                   new domain, E, count 1
RDO     absent                     Allocate E, count 1
EVC     present, same domain       Count 7: none. E, or S count 1: freed.
                                   S count n from 2 to 6: count n - 1
EVC     absent or other domain     None
WB      present, same domain       Freed
WB      absent or other domain     None
======  =========================  ============================================

A count of 7 is sticky, so such a line is freed only by an INVALIDATE
snoop, a back-invalidate, a WB or a change to E. An allocation takes the
lowest free way. In a full set it evicts a victim with a back-invalidate to
its domain. The victim is chosen by one 2-bit round-robin pointer for the
whole filter, which starts at way 0 after core reset, passes over
uncorrectable ways and moves to the way after each victim. When every way
of the set is uncorrectable, the allocation is dropped and counted.

Errors and initialization
-------------------------

A single-bit error found by any read is corrected in the answer and the
word is written back corrected. An uncorrectable word is never taken as
free or as a victim. A filter read that finds corrected words adds one to
CNT_CORRECTED, and one that finds uncorrectable words adds one to
CNT_UNCORRECTABLE, however many of its four words are affected. ERROR_LOG
then names the lowest uncorrectable way of the read, or else its lowest
corrected way. Ring reads and writes of a way are raw and log nothing.

After every core reset the filter writes the all-zero codeword to every way,
one set a cycle for 256 cycles, and the snoop and request ports stay not
ready until it has finished.

While INJECT_CTRL.arm is set, the next filter write XORs the 64-bit
injection mask into the codeword of its lowest written way, and the arm bit
then clears.

Registers
=========

The registers are reached by REG_READ and REG_WRITE on the ring. They are
32 bits wide and live in the core domain. Counters are 32 bits, wrap, and
are cleared by core reset only.

=======  =================  ======  ===========  ===========================================
Address  Name               Access  Reset        Fields
=======  =================  ======  ===========  ===========================================
0x00     ID                 RO      0xDA01_0050  [31:16] 0xDA01, [7:0] TRACKER_ENTRIES
0x01     CONTROL            RW      0            [0] enable
0x02     MOVE               WO      0            [7:0] bus, [12:8] device, [19:16] new
                                                 domain. A write starts a move.
0x03     MOVE_STATUS        RO      0            [1:0] state, [6:4] phase, [19:8] sets
                                                 walked, [31:20] back-invalidates sent by
                                                 the walk (saturates at 4,095)
0x04     ERROR_LOG          RO/W1C  0            [0] uncorrectable seen, [1] corrected seen,
                                                 [9:2] set, [11:10] way of the last error.
                                                 Writing 1 to [0] or [1] clears it.
0x05     INJECT_CTRL        RW      0            [0] arm, cleared by the next filter write
0x06     INJECT_MASK_LO     RW      0            Injection mask [31:0]
0x07     INJECT_MASK_HI     RW      0            Injection mask [63:32]
0x10     CNT_FORWARDED      RO      0            Requests forwarded
0x11     CNT_REJECTED       RO      0            Rejects other than RETRY
0x12     CNT_RETRY          RO      0            RETRY rejects
0x13     CNT_SNOOPS         RO      0            Snoop responses
0x14     CNT_BACKINV        RO      0            Back-invalidates sent
0x15     CNT_CORRECTED      RO      0            Filter reads that found a corrected word
0x16     CNT_UNCORRECTABLE  RO      0            Filter reads that found an uncorrectable
                                                 word
0x17     CNT_DROPPED        RO      0            Allocations dropped, unexpected completions
                                                 and ring overruns, summed
=======  =================  ======  ===========  ===========================================

Bits not listed read as 0. A read of MOVE returns 0, and a write to a
read-only register changes nothing and is answered ERROR. The ID reset value
is given for 80 tracker entries.

MOVE_STATUS.state is 0 idle, 1 running, 2 done and 3 error. It keeps done or
error until the next move starts, which clears the walk counts.
MOVE_STATUS.phase gives the step of the move that runs, by the steps of the
specification, section 10, and is 0 when no move runs. Sets walked counts
the sets that the walk has finished, 0 to 256, and the back-invalidate count
holds at 4,095 once it gets there.

=====  =====================================================================
Phase  Step that runs
=====  =====================================================================
0      None, idle or finished
1      Reading the device's entry through the table port
2      Waiting for the device's RD, WR, RDS and RDO past R0 to leave
3      Waiting for every RD, WR, RDS and RDO entry, of any device, busy
       at the start of the drain
4      Walking the filter, including the wait for earlier allocation updates
5      Waiting for the back-invalidates of the old domain
6      Waiting for every request of the device to leave the pipeline
7      Writing the device's table entry
=====  =====================================================================

Ring commands
=============

A command frame is one whose node field equals RING_NODE_ID (1 by default)
and whose answer bit is 0. The node takes it off the ring, so ring_out_valid
stays low for its five words, and later sends one answer frame with answer
bit 1 and the command's node, command, table, address and sequence tag. Every
other word leaves on ring_out one ring_clk cycle after it arrived, unchanged.

=======  ===========  =========================================================
Command  Name         Action and answer data
=======  ===========  =========================================================
0        NOP          None. Data 0.
1        REG_READ     Data[31:0] is the register, the rest 0
2        REG_WRITE    Writes data[31:0] to the register. Data 0.
3        TABLE_READ   Data is the table row
4        TABLE_WRITE  Writes data as the whole table row. Data 0.
=======  ===========  =========================================================

An answer carries one of the status codes below.

======  ==========  ==========================================================
Status  Name        Cause
======  ==========  ==========================================================
0       OK          Done
1       BUSY        Write to MOVE while a move runs, or table write to the
                    device-table row of the moving bus. Nothing is written.
2       ERROR       Unknown register address or command, table code 3 or 8
                    to 15, or a write to a read-only register. Nothing is
                    written.
3       CORE_RESET  The core is in reset, or was reset before the answer
                    crossed back. A table write may have been done.
======  ==========  ==========================================================

A command is answered within the times below, counted in clk cycles from
the ring_clk edge that takes the command's last word to the one that takes
the answer's header, so each time is a whole number of ring_clk cycles. The
testbench measured 24 and 28 cycles idle (run snoop_storm) at one phase of
the two clocks. As the phase of the asynchronous clocks drifts, the
crossings can add one ring_clk cycle, so the idle times below are bounds
that hold at every phase. The ring's own hops come on top. A ring access to
a filter
way takes a filter slot (specification, section 7), which it may have to
wait for, and the bound below holds under a snoop every cycle with the walk
and both update queues running. It is the idle bound and the filter wait of
at most 14 cycles, taken at the next ring_clk edge. It counts from the end
of the filter's initialization, which takes 256 cycles after core reset.

======================================  ==========  ====================
Command                                 Idle        Bound under load
======================================  ==========  ====================
REG_READ                                28 cycles   ..
TABLE_READ, TABLE_WRITE of a filter     32 cycles   48 cycles
way (tables 4 to 7)
======================================  ==========  ====================

The ring master must keep at most one command on the ring at a time. An
answer starts only between passing frames, and a frame whose header the
node samples at one of the five ring_clk edges that send the answer's words
is dropped whole, so that nodes further along the ring stay in step, and each of its words counts once
in CNT_DROPPED, also a word that arrives after the answer has ended. While the core is in reset, a command for this node is answered
at once with CORE_RESET, and so is a command that was waiting for the core
when the core reset began.

Fabric and home-agent rules
===========================

The block relies on the fabric and home agent to keep these rules.

====  =========================================================================
Rule  Requirement
====  =========================================================================
F1    The home agent snoops this hub for every request that needs other
      copies invalidated or downgraded, this hub's own requests included.
F2    It snoops a line only after the block has sampled the completion of
      this hub's earlier request for that line.
F3    A back-invalidate, and an INVALIDATE snoop that hit, complete on the
      device side only after the device has given up the line and its WB
      has been accepted on rp_req. The device side also answers an
      invalidating snoop or a back-invalidate of a line only after every
      EVC or WB of that line that the device had sent earlier has
      completed, its completion sampled by the block.
F4    The fabric completes every forwarded request and back-invalidate, in
      any order. It grants no credit until 4 clk cycles after rst_n rises,
      and returns credits as it accepts requests, never waiting on a
      completion.
F5    The fabric samples fab_req at every rising clk edge at which
      fab_req_valid is high, and lets the credit count pass no more than
      127.
F6    For a snoop that serves another agent's request, a conflict flag of 1
      means that the answer may be stale, and the home agent snoops again
      after acting on it. For a snoop that serves this hub's own RDS or RDO
      it takes the answer as it is, because the requester's own entry
      always matches.
====  =========================================================================

Requests meeting on one address or resource
============================================

Two requests to one line
------------------------

A coherent request is busy on its line from the R3 edge that forwards it
until its tracker entry is freed and, if it makes an update, until that
update has been written. The update's write is performed at most 27 cycles
after its read is granted, however many snoops wait (specification, section
16). A back-invalidate is busy from its allocation to
its completion. A later request B sees an earlier request A when A is busy
during the cycle after B's R2 edge, or when A was forwarded at the edge that
moved B into R3. B also sees a back-invalidate allocated at the edge that
moved it into R3, or at any edge while it stalls in R3. A stall of B keeps
what it has seen until B leaves R3. The outcome for B is given below, for
each A on the same line.

==========  ============  ====================  ====================  ==================
B           A: RD or WR   A: RDS or RDO         A: EVC or WB          A: back-invalidate
==========  ============  ====================  ====================  ==================
RD or WR    Forwarded     Forwarded             Forwarded             Forwarded
RDS or RDO  Forwarded     RETRY                 RETRY                 RETRY
EVC or WB   Forwarded,    Forwarded, update     Forwarded, update     Forwarded, update
            update made   skipped               made                  skipped
==========  ============  ====================  ====================  ==================

Since an RDS or RDO is never forwarded while its line is busy, and an EVC or
WB skips its update while an RDS or RDO of its line is busy, the updates of
one line are written in the order of their completions. Updates of
different lines may be written in any order, because the release queue
passes the allocation queue. The fabric receives the requests in the order
of their R3 edges, with back-invalidates between them in any order.

A snoop and a request on one line
---------------------------------

Requests never wait for snoops, and snoops never wait for requests, so
snoop responses and forwarded requests are not ordered against each other. A
snoop sets its conflict flag when, in the cycle after its S1 edge, its line
is busy in a coherent request entry or a back-invalidate entry or has a
pending update in either queue, or when a back-invalidate of its line was allocated at the edge that
moved the snoop into S3. Its result is the filter's contents after every
write decided ahead of it, so a pending update that has not reached S3 is
not yet in the result. When the filter holds no valid way for the line but
a back-invalidate of it is busy, the result is HIT_E in that
back-invalidate's domain (section 5.1).

A snoop and the flush walk on one set
-------------------------------------

The walk read and the snoop read take effect in the order of their slots.
If the walk goes first, it frees the old domain's ways and allocates their
back-invalidates, and the snoop answers HIT_E in the old domain with its
conflict flag set while the back-invalidate is busy. If the snoop goes first, it answers from the set as it
was, an INVALIDATE that hits frees the way so the walk finds nothing, and
after a QUERY or SHARE the walk frees the way with a back-invalidate.

A snoop and a pending update
----------------------------

The update is pending from the C1 edge of its completion until its write is
performed, and every snoop to its line in that time has the conflict flag
set. The snoop and the update's read-modify-write take effect in the order
of their slots. An update after an INVALIDATE of its line records the line
again, which is safe.

Ring table access and a lookup or a move on one row
---------------------------------------------------

The tables have one port, which a request uses at its R1 edge. A ring table
access takes the port at an edge at which R1 holds. A request that read a
row before a ring write of that row uses the old contents, even if it stalls
later, and a request that reads it after uses the new contents. A ring table
write to the device-table row of the moving bus is answered BUSY from the
start of a move to its end and writes nothing. Other rows, and the mask
tables, can be written during a move. The move's read-modify-write holds the
port for its cycles, so no other access falls between its read and its
write. A ring access to a filter way is a filter operation, which takes
effect in slot order with snoops, updates and the walk.

A move and its device's requests
--------------------------------

The hold applies to requests of the moving bus and device that reach R0
after the move has read the device's entry. Until then the device's requests
pass as usual. The move's own drain waits for every RD, WR, RDS and RDO
entry busy when the drain starts, of any device.

================================  ============================================
Request of the moving device      Outcome
================================  ============================================
Past R0 when the hold begins      Judged in the old domain. The move waits
                                  for it and its tracker entry.
RD, WR, RDS, RDO or an opcode     Held in order, up to 8, and replayed after
from 6 to 15 during the hold      the rewrite ahead of new requests, judged
                                  in the new domain (old domain after an
                                  error). Beyond 8, RETRY. An opcode from 6
                                  to 15 is rejected BAD_OPCODE at replay.
EVC or WB during the hold         Passes the hold, judged in the domain that
                                  the table holds at its R1 edge, which is
                                  the old domain before the rewrite.
================================  ============================================

An EVC or WB that passes the hold can therefore overtake held requests of
its own device. A move to the device's own domain holds nothing and is done
at once. A move that meets an uncorrectable way ends with state error, the
entry unchanged, and the held requests replayed in the old domain.

The block keeps the last moved device and its previous domain from the
rewrite until the next move starts, and a move that ends in error keeps
nothing. In that time an EVC or WB of the device whose mask bit is 0 in its
new domain but 1 in its previous domain is forwarded, with the previous
domain on fab_req_domain, because its write-back can still be on the link
after the walk. Every other request of the device is judged in the new
domain. Note that the device can thus write back to granules of its old
domain until the next move. Software that needs a hard cut must quiesce the
device, so that no write-back is in flight, before it writes MOVE.

Completion and allocation of one tracker entry
----------------------------------------------

An entry freed at a C1 edge is offered for allocation from the next cycle,
so it is allocated again at the following edge at the earliest.
Completions may arrive in any order, one a cycle. A
completion whose tracker ID is not busy, including IDs 85 to 111, is
ignored and counted in CNT_DROPPED. A completion with the error bit set
frees its entry without an update.

Credits at zero
---------------

With no credit, a request that would be forwarded stalls at R3, and a
back-invalidate waits at the egress. Rejects before rule 9 still leave, and
snoops and completions carry on. fab_req_valid is never high without a
credit. A credit and a send in the same cycle leave the count unchanged.

Places and entries exhausted
----------------------------

An RDS or RDO that finds no update place, and an RD, WR, RDS or RDO that
finds no request entry, is rejected RETRY. An EVC or WB that finds no
release place or no request entry stalls at R3 (section 4). With no
back-invalidate entry free, an allocation update waits at the head of its
queue, the release queue is served past it, and the walk reads no further
set while it holds more than 8 entries. A full hold buffer turns further
requests of the moving device into RETRY. A full snoop queue or skid buffer
lowers its ready.

Resets and initialization
=========================

Each reset must be held low for at least 40 ns with both clocks running,
and the two may be released in either order. No port accepts a transfer
while the logic behind it is in reset or initializing.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
rst_n alone    Resets every core register. CONTROL.enable returns to 0, so
               every request is rejected DISABLED until the ring sets it.
               Counters, credits, tracker, queues, hold buffer and error log
               are cleared, a running move is abandoned with its held
               requests, and the filter is initialized (256 cycles). The
               table macros keep their contents. rp_req_ready and
               snp_req_ready stay low until initialization has finished, and
               fab_cpl and fab_req_credit are ignored during the reset. The
               ring node answers commands for this node with CORE_RESET
               until the core's reset has crossed back.
ring_rst_n     Resets the ring node and the ring end of the crossing. Core
alone          state is untouched. A command that the core had accepted
               completes and its answer is dropped, and a command that it had
               not accepted is dropped. Words on the ring at the node are
               lost. The node takes words from the fourth rising ring_clk edge
               after ring_rst_n rises.
Both           Each as above.
=============  ==============================================================

The fabric's first credit comes at least 4 cycles after rst_n rises (rule
F4). The snoop filter's contents after a core reset are all invalid, while
the tables must be loaded over the ring after power-up, because their
contents are random until written.

1 GHz grade
===========

Release 2.0, the 1 GHz grade, has the ports, formats, registers, outcomes
and rules of this document with a core clock of 1.0 ns (1 GHz). The ring
clock stays at 5.0 ns and every budget stays in ns. The items below differ,
and each other figure holds as stated above.

===================================  ========================  ========================
Item                                 Release 1.2               Grade
===================================  ========================  ========================
clk                                  800 MHz                   1 GHz
Snoop latency without contention     within 6 cycles, 5        within 6 cycles, 6
                                     usual                     usual
fab_req and rp_rej after the         as sent at R4             one cycle later (R5)
request's decision at R3
Request entries and fab_req_tid      0 to 84                   0 to 85
of a request
Completion IDs ignored and counted   85 to 111                 86 to 111
in CNT_DROPPED
Rule 7 (section 4): full for RD,     83 entries                84 entries
WR, RDS and RDO at
Credits for full rate, credit        L + 3                     L + 4
returned L cycles after sampling
===================================  ========================  ========================

Ring answer times counted in clk cycles are longer than in release 1.2,
because each ring_clk cycle is five clk cycles. The table gives the times
of section 7 for the grade.

======================================  ==========  ====================
Command                                 Idle        Bound under load
======================================  ==========  ====================
REG_READ                                35 cycles   ..
TABLE_READ, TABLE_WRITE of a filter     40 cycles   55 cycles
way (tables 4 to 7)
======================================  ==========  ====================

The idle times are bounds at every phase, as above. The bound under load
is the idle bound, 40 cycles, and the filter wait of at most 14 cycles,
taken at the next ring_clk edge.
