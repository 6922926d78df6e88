=================================================
dap device-assignment partitioner: specification
=================================================

.. sectnum::
   :suffix: .

Design
======

The block ``dap`` splits the root ports and memory of a partitioned server
I/O hub among up to 16 domains. Each root-port request is looked up in a
device table, which gives the requester's domain, and in a domain address
map, which gives the domains that may read and write the request's 32 GiB
granule. Passing requests leave on the coherent fabric tagged with their
domain and hold a tracker entry until their completion returns. Failing
requests are answered with a 32-bit reject. A 4-way, 256-set snoop filter
records the lines that devices behind the hub cache and answers the home
agent's snoops. A move engine reassigns one device to another domain while
traffic runs. A 32-bit register ring on its own clock loads the tables and
starts moves.

The block is one flat level in ASAP7, with RVT and LVT cells only, seven
SRAM macros and about 50,000 standard-cell instances. It performs one lookup
per core clock at 800 MHz, which is 51.2 GB/s of 64-byte requests
(section 16.10). Every format, register and ordering rule that is seen at the
ports is given in the interface specification, cited below as interface.

The block's sizes are set by the parameters below, which are held in the
package ``dap_pkg``.

=====================  =====  =================================================
Parameter              Value  Meaning
=====================  =====  =================================================
TRACKER_ENTRIES        80     Port round trip, in cycles, covered at full rate
                              (48 to 80, set from the first synthesis,
                              section 16.11)
REQ_ENTRIES            85     Request entries, TRACKER_ENTRIES + 5
WBEVC_RESERVE          2      Request entries that only WB and EVC may take
BI_ENTRIES             16     Back-invalidate entries
WALK_BI_LIMIT          12     Back-invalidate entries the flush walk may hold
ALLOC_QUEUE_DEPTH      16     Places for RDS and RDO filter updates
RELEASE_QUEUE_DEPTH    16     Places for EVC and WB filter updates
WRITE_QUEUE_DEPTH      4      Filter writes waiting for a slot
SKID_DEPTH             2      Root-port skid buffer
HOLD_DEPTH             8      Held headers of a moving device
SNOOP_QUEUE_DEPTH      4      Snoop input queue
RING_NODE_ID           1      Node number on the register ring
=====================  =====  =================================================

Clocks, resets and modes
========================

The block has two clocks, which are asynchronous to each other.

========  ===========  ============  =================  ====================
Clock     Functional   Scan shift    Registers          Enters
          mode func    mode shift    (estimate)
========  ===========  ============  =================  ====================
clk       1.25 ns      10 ns         10,000             South edge, centre
ring_clk  5.0 ns       10 ns         600                South edge
========  ===========  ============  =================  ====================

Clock uncertainty is 40 ps for setup and 8 ps for hold in both modes. In the
functional mode scan_en and test_mode are held at 0, and in scan shift both
are 1. test_mode holds the chip enable and write enable of the seven macros
low, so scan capture never writes the tables or the filter.

The resets rst_n and ring_rst_n are active low and asynchronous to both
clocks. Each is sampled by a two-flop synchronizer in its own domain, and
every other register has a synchronous reset, since no ASAP7 scan flop has
an asynchronous one. Each synchronized reset also crosses into the other
domain through a two-flop synchronizer and returns that domain's end of the
ring crossing to idle. The synchronizers have no test-mode bypass, and the
raw resets reach only their first stages. Each reset must be held low for at least
40 ns with both clocks running (section 16.6). What each reset does alone is
stated in interface, section 10.

rst_n resets the core together with the block's partners on clk (root ports,
fabric and home agent), so a transfer in flight at those ports is abandoned
on both sides. ring_rst_n resets the ring node alone while the core runs.
Tables, moves, status and counters are core state and survive a ring reset.

Ports
=====

The ports fall into the interfaces below. Every output comes straight from a
register and every input goes straight into one. The full port list with
widths and budgets is in interface, section 2.

=================  =====  =====================================  ==========
Interface          Edge   Ports                                  Budget
=================  =====  =====================================  ==========
Root-port request  West   rp_req_valid, rp_req_ready,            560 ps
                          rp_req_hdr
Root-port reject   West   rp_rej_valid, rp_rej_data              560 ps
Fabric request     East   fab_req_valid, fab_req_hdr,            500 ps
                          fab_req_domain, fab_req_tid,
                          fab_req_credit
Fabric completion  East   fab_cpl_valid, fab_cpl_data            500 ps
Snoop              North  snp_req_valid, snp_req_ready,          810 ps
                          snp_req_data, snp_rsp_valid,
                          snp_rsp_data
Ring               South  ring_in_valid, ring_in_data,           2.0 ns
                          ring_out_valid, ring_out_data
Clocks and resets  South  clk, rst_n, ring_clk, ring_rst_n       none
Test               South  scan_en, test_mode, scan_in,           2.0 ns in
                          scan_out                               shift
=================  =====  =====================================  ==========

Request pipeline
================

The request pipeline takes one request a cycle. It is fed by a skid buffer
of two headers. rp_req_ready comes from a register that is loaded from the
skid buffer's fill before each edge, so it is high only while two places are
free, one for a beat taken at the loading edge and one for a beat taken at
the next. Ready is low during core reset and until the snoop filter's
initialization walk has finished.

The stages are listed below. Each stage holds one request.

=====  ========================================================================
Stage  Work
=====  ========================================================================
R0     Ingress register at the west edge. While a move holds a device, a
       request of that bus and device other than WB and EVC enters the hold
       buffer, or goes on marked for retry when the buffer is full. After
       the hold is released, held requests replay in order ahead of new ones.
R1     Request register near the table macros. It drives the device-table
       address (bus) and the mask-table address (address bits [45:38]).
R2     Table data arrives. The domain (device-table row bits
       [device*4 +: 4]) and the read and write masks (mask row bits
       [lane*16 +: 16], lane = address bits [37:35]) are selected and
       registered. The line is registered at the tracker at the R2 edge and
       matched during R2 against every busy coherent tracker entry and every
       pending filter update. The match result is registered into R3.
       For the last moved device the mask bits of its previous domain are
       selected as well.
R3     Checks and allocation. The first rule of interface, section 4 that
       applies decides whether the request is rejected, stalls or is
       forwarded. A forwarded request takes a tracker entry, a credit and,
       if it is coherent, an update place at the R3 edge.
R4     Fabric output register at the east edge, or reject register at the
       west edge.
=====  ========================================================================

A request sampled on rp_req at edge 0 that meets no stall is sampled on
fab_req or rp_rej at edge 6, and at edge 7 in the grade.

R3 stalls when no credit is available or a back-invalidate takes the
egress in that cycle. A WB or EVC also stalls at R3 when no request entry or
no release-queue place is free, and is never rejected RETRY. By rule F3 a
back-invalidate may complete once its WB has been accepted at the root port,
so a retried WB would lose its data. The stalled WB or EVC waits only for
WB and EVC completions and release-queue writes, which wait on nothing else,
so the stall cannot deadlock. R1 also holds for a cycle, and R0 and the skid
buffer with it, when the ring or the move engine owns the table port, and a
bubble enters R2.

When R3 stalls, the selected domain and masks of the request in R2 are kept
in a stall copy and used when R3 moves on, because the macros read the next
row at the stalled edge.

No request waits at R3 on a match. An RDS or RDO is rejected with reason
retry when its R2 match hits, when its line equals that of the RDS, RDO, EVC
or WB forwarded at the previous edge, or when it equals a back-invalidate
line allocated at the previous edge. RD, WR, EVC and WB are never rejected
for a match, so a write-back that answers a back-invalidate always passes.
An EVC or WB is forwarded with skip_update, which leaves the line recorded
and is safe, when its R2 match hits an RDS, RDO or back-invalidate entry or
a pending allocation update, or when its line equals that of the RDS or RDO
forwarded at the previous edge or of a back-invalidate allocated at the
previous edge.

A request that stalls at R3 keeps the result of its R2 match and of its
compare with the request and back-invalidates of the edge at which it
entered R3. Back-invalidate lines allocated at any edge while it waits are
compared too, with the same outcome. Without this, a WB that stalled behind a full release queue lost
its skip_update (section 17).

The block keeps the last moved device (bus and device) and its previous
domain from the table rewrite until the next move starts. A WB or EVC of
that device whose mask bit is 0 in its current domain but 1 in the previous
domain is forwarded with the previous domain on fab_req_domain, because a
write-back can still be on the link after the filter has given up its line.
Note that the device can therefore write back to its old domain's granules
until the next move, and software that needs a hard cut must quiesce the
device before the move. A move that ends in error keeps nothing.

Tracker
=======

The tracker holds REQ_ENTRIES request entries and BI_ENTRIES back-invalidate
entries. A request entry holds busy, coherent, skip_update, the opcode, the
40-bit line, the domain and the 13-bit bus and device. A back-invalidate
entry holds busy, sent, the line, the old domain and a flag that marks the
flush walk's entries. RDS, RDO, EVC, WB and back-invalidate entries are
coherent.

A forwarded request takes the lowest free request entry. RD, WR, RDS and RDO
may hold at most REQ_ENTRIES - 2 entries (TRACKER_ENTRIES + 3, 83) between
them, and WB and EVC may take any. The last two entries are therefore always
left to WB and EVC, which wait for them at R3 when the tracker is full.

Completions enter the register C0 at the east edge. During C1 the tracker
ID is decoded, and at the C1 edge the entry's busy bit clears. If the entry
is coherent, has no skip_update and the completion reports no error, its
filter update enters the allocation queue (RDS, RDO) or the release queue
(EVC, WB). Otherwise the place that the request reserved is returned at the
same edge. A back-invalidate completion frees its entry. An entry freed at
an edge is offered for allocation from the next cycle on.

Egress and credits
==================

The fabric output register at the east edge takes one request or one
back-invalidate a cycle. A back-invalidate entry that is busy and not yet
sent takes the egress first, the lowest such entry first, and the request
in R3 stalls for that cycle. Back-invalidates go first so that victims and
the flush walk make progress. Every back-invalidate thus costs one request
cycle at full load (section 16.10).

The fabric grants credits on fab_req_credit, one a cycle. A 7-bit counter
starts at 0 after core reset, counts up with each credit and down with each
request or back-invalidate sent. The fabric never lets it pass 127.

1 GHz grade
-----------

In the 1 GHz grade (dap 1 GHz speed grade, section 2) the egress register
above is stage R4, and every fab_req output comes from a port register R5
at the east edge that copies R4 with no logic between register and pin. A
forward or back-invalidate therefore reaches the fabric one cycle later
than in release 1.2, an entry is held one cycle longer, and REQ_ENTRIES is
TRACKER_ENTRIES + 6 (86), so that RD, WR, RDS and RDO may hold 84 entries.
The credit counter is unchanged and still counts at the R3 edge. A reject
likewise leaves from a port register R5 at the west edge that copies the
reject register, so that forwards and rejects keep the order of their
requests.

Snoop port and filter pipeline
==============================

Snoops enter a queue of four at the north edge, whose head is the S0
register. snp_req_ready comes from a register and is low during core reset
and initialization. The response register S4 also sits at the north edge.

The filter has one slot a cycle. A slot either reads all four way macros of
one set, or writes any of the ways of one set. A snoop contends when another
snoop waits ahead of it in the snoop queue or stands in S1 or S2, and meets
no contention otherwise. Each cycle the slot goes to the first of the
following that applies.

a. The initialization walk, after core reset.
b. A write, when the write queue is full.
c. A ring access to a way that is due or a pending write ahead of it, or a
   pending write that is due, unless the waiting snoop meets no contention.
d. A walk read, when the walk is owed two or more earned slots, unless the
   waiting snoop meets no contention.
e. An update, when the update queues are owed two or more earned slots, on
   the same condition.
f. An earned update slot that is due, then an earned walk slot that is due.
g. A waiting snoop.
h. A pending write.
i. A ring access to a way.
j. The head of the release queue.
k. The head of the allocation queue, only if a back-invalidate entry can be
   reserved for it, and while the walk runs only if allocations then hold
   at most the BI_ENTRIES - WALK_BI_LIMIT entries that the walk leaves.
l. A walk read, only if four back-invalidate entries are free beyond those
   already reserved, and the walk then holds at most WALK_BI_LIMIT
   entries with the four that it reserves for the set it reads.
m. Nothing.

The walk earns one slot in four of the cycles in which it could take one,
that is, after initialization, while it runs, has the back-invalidate room
of (l) and its set is not held by a due ring access. The update queues earn
one slot in eight of the cycles in which the head of either could take one.
Each keeps a count of the earned slots that it has not spent, every slot
that it is granted spends one, and neither earns while it is owed six
(section 16), so no earned slot is dropped. The oldest earned slot is due once it has waited four slots. A
due slot takes the next slot that no snoop needs, or the slot of a snoop
that contends and has lost no slot yet. An earned update slot serves the
release queue and the allocation queue in turn while both are ready, so a
stream of releases cannot hold back the allocations that a move's walk
waits for.

A ring access to a way waits until no operation in S1 or S2 and no queued
write holds its set, so it needs no bypass. Once it has waited four slots it
is due. No other read of its set is then granted, the write queue is
emptied ahead of it by (c), and it takes the next slot that no snoop without
contention needs. A snoop of that set waits for it, even one that meets no
contention.

A pending write is due once the write at the head of the queue has waited
four slots, and it then takes the next slot that no snoop without contention
needs. The head therefore waits at most five slots, and a write is performed
within 24 slots of its decision (section 16), however many snoops wait. The
walk's wait for queued allocations, the line match of an RDS or RDO, a
snoop's conflict flag and the update places all end when a write is
performed, so a stream of snoops holds none of them for longer.

Release 1.1 kept one earned walk slot and an age that stopped at seven, so a
walk held off by updates and forced writes could drop an earned slot, and it
took 243 slots in 1,000 with the update queues competing (review finding
RV-15). It served the release queue first, and gave a ring access only a
slot that nothing else needed, so under a snoop every cycle a ring access
was never answered (RV-18).

The filter pipeline is the same for every read.

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     Snoop queue head at the north edge.
S1     Slot choice and macro addresses. The macros read at the S1 edge.
S2     SEC-DED correction of the four ways, registered. In the cycle after
       its S1 edge, a snoop's line is matched against busy coherent tracker
       entries and every pending update.
S3     Tag compare, write bypass, decision and the resulting write and
       back-invalidates, registered. A snoop's line is also matched against
       the back-invalidate lines allocated at the previous edge.
S4     Response register at the north edge.
=====  ========================================================================

A read never waits for a write. At S3 the words of ways in the same set that
are written by writes still in the write queue, or performed after the
read's own edge, replace the words read, the youngest write winning. Ops on
one set therefore take effect in slot order, each seeing every write decided
by the ops ahead of it.

A snoop answers from the filter after bypass. Its conflict flag is set when
any of its matches hits. A snoop that misses the filter but matches a busy
back-invalidate, at S2 in the tracker or at S3 among those allocated at the
previous edge, answers HIT_E in that back-invalidate's domain with count 0
and the conflict flag, so the home agent invalidates the old holders before
it grants the line. The lowest matching back-invalidate entry gives the
domain. The effect of each snoop type on the filter is given in interface,
section 5.

1 GHz grade
-----------

In the 1 GHz grade the snoop enters a capture register at the north edge
on the ungated clock, and the queue entries load from it one edge later. A
snoop that finds the queue empty is offered to the arbiter from the capture
register, so it wins its slot at the same edge as in release 1.2.
snp_req_ready comes from a register that drives only the pin.

The slot choice is registered in an issue stage SI with the macros' set,
way enables and write enable, and the macros read or write at the next
edge, the S1 edge. The filter pipeline of the grade is the following.

=====  ========================================================================
Stage  Work
=====  ========================================================================
S0     Snoop capture register at the north edge, or the snoop queue's head.
SI     Slot choice, registered with the macros' set, enables and write enable.
S1     Macro access from the SI registers. The macros read at the S1 edge.
S2     As in release 1.2.
S3     As in release 1.2.
S4     As in release 1.2.
=====  ========================================================================

WRITE_QUEUE_DEPTH is 5 in the grade. The write load is the number of queued
writes, less a write in SI, plus the reads in SI, S1 and S2 that may write.
A read that may write is granted only while the load is at most 3, except a
snoop that meets no contention, which may take the fourth place. Rule (b)
forces a write when the load is 5, or when it is 4 and no snoop without
contention waits. A snoop meets no contention when no other snoop waits
ahead of it in the snoop queue or stands in SI, S1 or S2. A pending write is
due once the first queued write outside SI has waited four slots, and takes
a slot by (c) as above. A write stays at the head of the queue until the macros write
it at the S1 edge, and it is offered for no second slot, so a read in S1
takes it by bypass like any queued write. A corrected word of a read that
reserved no place is written back only while the queued writes, less one
in SI, and the reads in SI and S1 that may write leave three places. A ring
access waits for SI as for S1 and S2, and it is granted with no queued
write but one in SI of another set. A due ring access keeps the slot while
the last queued write of its set stands in SI, so that only a snoop without
contention can take it. The back-invalidate reservations count SI as S1.
The other rules are unchanged. The grade's proof run refutes a ring access
wait of 13 cycles and proves the bound of 14, which the filter bench
reaches (dap 1 GHz speed grade, section 4).

Update queues and victims
=========================

A coherent request reserves a place in its queue when it is forwarded, and
the place is held until its update has been written or dropped. The
allocation queue has 16 places for RDS and RDO and the release queue 16 for
EVC and WB. An RDS or RDO that finds no place is rejected with reason retry,
and an EVC or WB that finds none stalls at R3. The
release queue is served ahead of the allocation queue, so releases drain
past an allocation that waits for a back-invalidate entry.

Each update is a read-modify-write of its set. Its effect for each opcode is
given in interface, section 5. An allocation into a full set evicts a victim,
and a line held by another domain changes domain. Either produces one
back-invalidate for the old line and domain.

A victim is a valid, correctable way chosen by one 2-bit round-robin pointer
for the whole filter (interface, section 5.2). If every way of the set is
uncorrectable, the allocation is dropped and counted.

Back-invalidates are decided at S3, up to four for one walk read and at most
one for an update, and are allocated in the tracker at the S3 edge together
with the write that removes their lines. A line that leaves the filter is
therefore always in the filter, in the write queue or in a back-invalidate
entry.

Errors
======

Every filter word is a (64,57) SEC-DED codeword (section 16.9). A corrected
single-bit error found by any read is written back corrected in that op's
write. A way with an uncorrectable word is never taken as free or as a
victim, and a snoop to a set that holds one answers uncorrectable. Each
filter read that finds a corrected or an uncorrectable word is counted once,
however many of its four words had errors, and ERROR_LOG names the lowest
uncorrectable way, or else the lowest corrected way. The ring can read
and write a way's raw codeword, so it can repair a way or plant an error.

For test, the INJECT registers flip chosen bits of the next filter write
(interface, section 5.3).

Move engine
===========

A ring write to the MOVE register starts a move of one device (bus, device)
to a new domain. A second move while one runs is answered busy. The move
runs these steps in order, and MOVE_STATUS gives the step that runs as its
phase (interface, section 6):

1. Read the device's current domain through the table port. If it equals
   the new domain, the move is done at once and nothing is walked.
2. Hold the device's new requests at R0, and wait until the skid buffer and
   R0 to R3 hold no request of the device other than WB and EVC. WB and EVC
   pass the hold and are judged in the domain that the table holds, which
   is the old one until step 7.
3. Drain the tracker. At the start of the drain a snapshot is taken of every
   busy RD, WR, RDS and RDO entry, of any device, and the move waits until
   each of them has retired. The drain can therefore last up to one round
   trip even when the device has nothing in flight, and a move can take one
   round trip longer than a drain of the device's own entries.
4. Walk the filter. The walk first waits until every allocation update
   queued before it has been written. It then reads sets 0 to 255 and frees
   every valid way of the old domain, each with a back-invalidate, holding
   at most 12 back-invalidate entries. A walk read that finds an
   uncorrectable word still frees the set's other valid ways of the old
   domain with their back-invalidates, and then stops the move with status
   error and goes to step 8 with the table entry unchanged.
5. Wait for the back-invalidates of the old domain. At the end of the walk
   a snapshot is taken of every busy back-invalidate entry of the old
   domain, whoever sent it, and the move waits until each of them has
   retired. A later back-invalidate of that domain serves a line that
   another device took after the walk, which the moving device cannot hold,
   since its requests have been held from step 2. A steady stream of such
   back-invalidates therefore cannot hold the move.
6. Wait until the skid buffer and R0 to R3 hold no request of the device of
   any opcode.
7. Rewrite the device's table entry by a read-modify-write, holding the
   table port and R1 for its cycles. The device and its old domain are kept
   as the last moved device (section 4).
8. Release the hold. Held requests replay ahead of new ones. The status
   becomes done, or error.

A ring table write to the device-table row of the moving bus is answered
busy from step 1 to step 8. The wait at the start of step 4 keeps the walk
from missing a line whose allocation is still queued. Steps 5 and 6 keep the
rewrite from reaching a write-back that has been accepted at the root port
but not yet judged.

Ring and crossing
=================

The ring node is one register stage on ring_clk. A word that is not part of
a command frame for this node leaves one ring_clk cycle after it arrives,
unchanged. A command frame for this node is taken off the ring, crosses to
the core and is answered by a frame that the node sends when the core
answers. The words of a frame may have gaps, and the node counts valid
words. Frame formats and commands are given in interface, sections 3.8
and 7.

The crossing uses a request toggle from the ring to the core and an
acknowledge toggle back, each through a two-flop synchronizer. The core
copies the header and the 128 data bits into core registers in the cycle in
which it accepts the request. The ring's staging and data registers have no
reset, so a command that has crossed completes intact even if the ring is
reset, and only its answer is lost. Answer data is held in core registers
until the acknowledge returns.

Memories
========

All seven macros are the kit's fakeram views behind the wrappers
sram_256x128 and sram_256x64. They read one row at every enabled edge, with
registered read data, and their output is undefined after an edge with the
enable low.

===========================  ===============  ====================================  ================
Instance                     Macro            Content                               Index
===========================  ===============  ====================================  ================
u_devtab                     fakeram_256x128  32 domains of 4 bits, one bus         bus
u_rmask, u_wmask             fakeram_256x128  8 read or write masks of 16 bits      address [45:38]
u_sf_way0 to u_sf_way3       fakeram_256x64   One way, a (64,57) SEC-DED word       address [13:6]
===========================  ===============  ====================================  ================

The tables have no bit mask, so every table write is a whole row. The move
engine therefore rewrites a device entry by read-modify-write. The macros'
contents are random at power-up. The filter clears itself after every core
reset, and the tables are loaded over the ring before the enable bit is set.

The read access of a table macro is about 240 ps including the derate on
its typical-only view. This and every other macro timing rests on a
typical-only model and is an estimate.

Floorplan
=========

The outline is a 2:1 rectangle, wide in x, at 54% starting utilization of
the core by standard cells (flops counted as their scan twins) and macros.
The floorplan script derives it from the synthesized area. The table below
gives the estimate from which the outline was planned and the core as
built.

=================================  ==========  ==========  ==============
Item                               Count       Unit um2    Area um2
=================================  ==========  ==========  ==============
Scan flops, estimate               10,600      0.36        3,816
Other standard cells, estimate     33,000      0.10        3,300
Table macros, 16.72 by 84 um       3           1,404.5     4,213
Filter macros, 16.72 by 42 um      4           702.2       2,809
Total of the estimate                                      14,138
Core at 54%, estimate                                      26,200
Core, 2:1, estimate                                        229 by 114 um
=================================  ==========  ==========  ==============

The outline was derived again at TRACKER_ENTRIES = 80 from the synthesized
netlist (RTL freeze, section 18), by the floorplan script of the flow. The
table below gives the derived outline.

=================================  ==================================
Item                               Value
=================================  ==================================
Standard cells, flops as scan      50,491 cells, 11,523 of them flops,
twins                              7,421.8 um2
Macros                             7, 7,022.4 um2
Core                               229.392 by 116.640 um, 26,756.3
                                   um2, 1.97:1
Die                                233.712 by 120.960 um, 28,269.8
                                   um2
Utilization at the floorplan       54.0%
=================================  ==================================

The floorplan script rounds the core height to whole steps of 2.16 um
(8 rows), so that a macro flush with the north edge keeps its pins on the
M4 tracks, and the width to steps of 0.432 um. The core margin is 2.16 um
on every side. The routed figures, with the clock tree, the hold buffers and
repair, are given in the README beside the run that made them.

The figure below shows the arrangement of the core.

::

   N        snoop pins over the filter channels
   +--------------------------------------------------------------------+
   |               header band          |SF0|ch|SF1| |SF2|ch|SF3| snoop |
   | ingress  +-----+-----+------+-----+| MY|  |R0 | |MY |  |R0 | port  |
   | hold     |DEVTB|RMASK|select|WMASK|+---+--+---+-+---+--+---+       |
   W buffer   | R0  | MY  |      | R0  |   tracker        egress        E
   | reject   |     |     |      |     |   move engine    completions  |
   +----------+-----+-----+------+-----+--csr--ring node--crossing-----+
   S   clk  rst_n  ring  test pins

The table macros stand flush with the south edge in the west half. The
device table stands at R0 facing the 16 um ingress column, the read-mask
table at MY back to back with it, and the write-mask table at R0 facing the
read-mask table across the 16 um select channel. The filter macros stand flush with
the north edge in the east half, ways 0 to 3 at MY, R0, MY and R0. Ways 0
and 1 face each other across a 15 um channel, and so do ways 2 and 3, each
channel holding the capture and SEC-DED logic of its pair. The snoop port
column of 15 um stands at the east end under the snoop pins. The tracker
sits in the centre east between the request pipeline and the snoop cluster.

Because the table macros (84 um) and the filter macros (42 um) together are
taller than the core, the two clusters must stand apart in x. With the
2.16 um keep-out, back-to-back macros stand 4.32 um apart. The west cluster
then takes 86.5 um from the west core edge and the east cluster 116.2 um
from the east core edge, so the core must be at least 217.7 um wide to keep
a 15 um channel between them. The core as built is 229.392 um wide, which
leaves a channel of about 26.7 um.

The header band above the tables carries the request from west to east on
M4 and M6. Signals may cross the macros on M5 to M7, since the fakeram
obstructions end at M4. Macros are placed by query, at R0 or MY only, with a
2.16 um keep-out. Pins are placed on M4 on the west and east edges and on M5
on the north and south edges. The snoop pins are confined to the span of the
filter cluster and kept off the tops of the ways, which meet the north edge
and leave no room for a route to turn down. This cut the global-route
overflow of the placed design from 191 to 25 tracks.

Clocking, scan and threshold voltage
====================================

clk enters at the centre of the south edge. Every group of registers that
loads on an enable sits behind a clock gate, whose enable includes the
synchronous reset so that reset reaches gated registers. A gate drives about
8 flops at ICGx1, or a stronger gate drives a buffered subtree. Both SDC
files limit the slew of every clock network pin to 60 ps at every corner
(set_max_transition -clock_path), and the tree is built to it at SS. The
SRAM clock pins hang on the register tree. Registers at ports must sit
within 30 ps of the mean clock arrival.

Full scan uses SDFH flops, which have only a QN output. There are 8 chains on
clk (scan_in[7:0], scan_out[7:0]) and one on ring_clk (scan_in[8],
scan_out[8]), each stitched by location after the first placement and
stitched again once the clock tree is built, so that a chain passes through
the flops of one clock net at a time and its shift paths see no skew between
leaf nets. No chain mixes clocks, and no chain ends on a synchronizer's
first stage. In shift
both clocks run at 100 MHz and scan_en drives the test enable of every
clock gate. The reset synchronizers have no test-mode bypass. test_mode
holds the macros' chip enable and write enable low, so that capture never
writes the tables or the filter.

The library set is built from the kit's RVT and LVT views only, so no SLVT
or SRAM-threshold cell can be chosen, and a don't-use list bars them again.
Clock buffers are RVT, and hold padding is inserted in RVT cells. Synthesis
and timing repair choose LVT where timing needs it, a later repair may
resize a hold buffer into LVT, and the tree builder may copy a clock gate in
LVT. RVT cells make up at least 30% of instances. The threshold voltage
report gives the counts of each kind and where LVT is used.

Power grid and IR budget
========================

The grid runs from the cell rails to the block's VDD and VSS pins on M9.
M8 and M9 carry power only, and signals stay on M1 to M7. The straps are
listed below.

=====  ==========  =========  ========  =============================================
Layer  Direction   Width um   Pitch um  Role
=====  ==========  =========  ========  =============================================
M1     horizontal  0.018      row       Followpins on the cell rails
M2     horizontal  0.018      row       Followpins on the cell rails
M5     vertical    0.12       5.4       Core straps, and 2.7 um pitch over macros
M6     horizontal  0.288      5.4       Core straps
M7     vertical    0.544      21.6      Join M6 to M8, which run the same way
M8     horizontal  1.6        21.6      Distribution
M9     vertical    1.6        21.6      Block supply pins
=====  ==========  =========  ========  =============================================

The macros' M4 supply pins join the grid through M5 straps over them. Via
arrays between the upper straps use cut pitches that the rules accept
(0.078 um from M6 to M7 and 0.114 um from M8 to M9).

The static drop budget is 3% of 0.63 V, 19 mV, on each rail at the slow
corner, measured from the block's M9 pins. At that corner each 256x128 macro
takes 6 mW (9.5 mA) and each 256x64 macro 4 mW (6.3 mA), 34 mW for the
seven. With the workload run's activity the whole block takes 58.9 mW at SS,
50.2 mW of it in the macros, and the static drop is 2.23% on VDD and 1.71%
on VSS in the layout of the release run.

Derivations
===========

Request entries
---------------

The round trip R is counted at the ports, from the edge at which the fabric
samples a request to the edge at which the block samples its completion.
An entry allocated at edge e is sent at edge e, sampled by the fabric at
e + 1 and completed at e + 1 + R. Its busy bit clears at the C1 edge,
e + 2 + R, and the entry is offered again for the allocation at edge
e + 3 + R. One request a cycle therefore needs R + 3 entries.

RD, WR, RDS and RDO may hold REQ_ENTRIES - 2 entries, so REQ_ENTRIES =
TRACKER_ENTRIES + 5 gives them TRACKER_ENTRIES + 3 (83) and sustains full
rate for R up to TRACKER_ENTRIES (80) with any mix of opcodes, as far as
request entries go. The update queues bound the coherent requests further
(Queue depths, below). The other two
entries are kept for WB and EVC, which therefore always find an entry unless
WB and EVC themselves fill the tracker.

In the 1 GHz grade the entry is sent at R5, one edge after R4, so one
request a cycle needs R + 4 entries. REQ_ENTRIES = TRACKER_ENTRIES + 6 (86)
gives RD, WR, RDS and RDO 84 entries and keeps full rate for R up to
TRACKER_ENTRIES (80). Full rate needs a pool of L + 4 credits (Credits,
below), and request IDs run from 0 to 85.

Tracker IDs
-----------

fab_req_tid has 7 bits. Request entries use IDs 0 to REQ_ENTRIES - 1, which
is 0 to 84 at TRACKER_ENTRIES = 80, the largest size accepted. Back-invalidate
entry k uses 112 + k, so the two ranges never meet for any TRACKER_ENTRIES
up to 107.

A back-invalidate entry is held for B + 4 cycles (allocation, send, the
round trip B at the ports, C0 and C1), so at B = 80 the sixteen entries
carry one back-invalidate every 5.25 cycles. The walk may hold 12, which
leaves 4 for victims and domain changes while it runs.

Queue depths
------------

An update place is held from the R3 edge through the round trip and the
entry's release (R + 3), the wait for a slot, the read-modify-write through
S3 and the write, about R + 9 cycles in all. At R = 80 each queue's 16
places carry its requests at up to one in 5.6, RDS and RDO in the
allocation queue and EVC and WB in the release queue. Beyond that share an
RDS or RDO is rejected with reason retry and an EVC or WB stalls at R3.
Under a snoop every cycle the update queues drain one update in eight slots,
so the places also hold coherent traffic to that rate instead of letting
the queues overflow.

The write queue holds the writes of the three reads in S1 to S3 and one
more, so a read can always place its write. The snoop queue has two places
for its registered ready, as in the skid buffer, and two more that absorb
the slots taken in a row by earned work and a full write queue before ready
falls.

Snoop bound
-----------

A snoop meets no contention when no other snoop waits ahead of it in the
snoop queue or stands in S1 or S2 (section 7). Its edges are then the
following.

====  =========================================================================
Edge  Event
====  =========================================================================
0     snp_req_valid and snp_req_ready sampled, snoop in S0
1     Slot won, macros read (S1)
2     Four words corrected and registered (S2)
3     Compare, bypass and decision registered (S3)
4     Response register loaded, snp_rsp_valid high (S4)
5     Home agent samples the response
====  =========================================================================

Earned slots, due ring accesses and the writes ahead of them, and due
writes, take a snoop's slot only while a snoop stands in S1 or S2, so none
of them takes the slot of a snoop with no contention. Such a snoop can lose its first slot only to
a forced write, when the write queue is full, and two forced writes never
follow each other, because a write slot leaves S1 empty. A snoop with no
contention is therefore answered at edge 5, or at edge 6 after a forced
write, within the bound of 6. A pending update never delays a snoop,
because a read takes the pending word by bypass. In release 1.0 a walk that
waited for back-invalidate room could take such a snoop's slot as room
opened, and a forced write the next, which answered it at edge 7, a case
that the stand-alone filter bench shows.

The one exception is a snoop to the set of a due ring access, which waits
for that access however little else contends (section 7), and is answered
within 15 cycles (Ring access bound, below).

Snoop bound of the 1 GHz grade
------------------------------

In the 1 GHz grade a snoop with no contention is sampled into the capture
register at edge 0, wins its slot at edge 1 (SI), is read at edge 2 (S1),
corrected at edge 3 (S2) and decided at edge 4 (S3). Its response register
is loaded at edge 5 and sampled by the home agent at edge 6, which is the
bound. The snoop can lose no slot. Earned slots, due ring accesses and the
writes ahead of them yield to it as in release 1.2. A forced write cannot
take its slot, because the load is 5 only in the three cycles after another
snoop with no contention took the fourth place, in which any waiting snoop
contends, and at a load of 4 the forced write yields to it. A correction
cannot raise the load to 5, since it is written only when the load stays at
4 or below with it and the read granted in the same cycle. A snoop of the
set of a due ring access waits for that access, at most 10 slots, and is
answered within 16 cycles.

Owed slots
----------

A walk that is owed two or more earned slots is refused a slot only by a
forced write, a due ring access or the writes ahead of it, a due write, a
snoop with no contention, and back-invalidate room. Forced writes never follow each
other, and a snoop with no contention is followed by two slots in which
snoops contend, so while it has room and no ring access is due the walk
takes at least one slot in every four cycles, as fast as it earns, and its
count stays at three or below. A due ring access holds the slot for at most
10 cycles (below), in which the walk earns up to three more, and a due
write takes at most one slot in five. The filter bench saw the count reach
five in its phase storm_updates, where due writes, forced writes and due
ring accesses take slots in turn, and four in every other phase.

Each count is three bits, and neither the walk nor the updates earn a slot
while they are owed six. A count therefore cannot overflow and no earned
slot is ever dropped. A walk at six has been refused every slot that it
could use, by back-invalidate room that comes and goes or by ring accesses
back to back, and it earns again as it spends. The proof run arbiter-proof
(make arbiter-proof), which leaves every input of the filter free apart
from the rules of its ports, shows that both counts can reach six, for the
walk when back-invalidate entries free and fill in step with the slots
that it could take, and for the updates when a walk behind and a snoop with
no contention every four cycles take every other slot. The assertion
a_walk_slot checks the walk's count against one kept apart from the
arbiter, so a dropped slot fails the simulation, and it fires on the filter
of release 1.1 (make walk-slot-case). A walk that the move engine starts
during the filter's initialization earns nothing until it ends.

The updates come after the walk (d and e), so traffic beyond the slot
budget, such as a snoop every cycle that writes, a walk that frees a line
in every set and ring accesses every few cycles, holds them back. The update
queues keep their share of one slot in eight under a snoop every cycle
that writes nothing, with the walk running (bench run snoop_storm, filter
phase storm_updates).

Ring access bound
-----------------

A ring access to a way that arrives after initialization waits four slots
before it is due. Reads of its set then leave S1 and S2 within two cycles,
and no other read of its set is granted. The write queue and the writes
still to come from S1 and S2 hold at most four writes, and each is granted
at (c) or as a forced write. Only a snoop with no contention goes ahead of
these slots, at most one in every three cycles, and each such snoop may add
one write. The proof run arbiter-proof shows that the access is granted
within 14 cycles of its arrival, 10 after it is due, and refutes 13 with a
trace: two snoops of its set take slots before it is due, the second still
stands in S1 when it becomes due, and then three snoops with no contention,
whose writes refill the queue, go ahead of it. The assertion a_ring_wait
checks the 14 cycles in every simulation, and the filter bench saw a
grant after at most 13. The answer follows two cycles after the grant. A ring access that
arrives during initialization waits for its end, 256 cycles after core
reset.

A snoop with no contention whose set a due ring access holds waits for that
access, at most 10 slots, and is then answered within its own 5 cycles, so
within 15 cycles. The filter bench fails such a snoop above 15 cycles.

Write bound
-----------

The write at the head of the write queue waits four slots before it is
due. Until then it can be granted at (b), at (c) ahead of a due ring access,
or at (h). Once it is due it takes the next slot at (c), unless a snoop with
no contention needs that slot, and the slot after such a snoop is free of
that exception, because the snoop then stands in S1. The head therefore
waits at most five slots and is granted in the sixth. The proof run
eco3-arbiter-proof (make eco3-arbiter-proof) proves the five slots and
refutes four with a trace, and the assertion a_write_wait checks them in
every simulation.

A write decided at an S3 edge finds at most WRITE_QUEUE_DEPTH - 1 writes
ahead of it, and each takes at most six slots at the head, so the write is
performed within 24 slots of its decision. An update is thus written at
most 27 cycles after its read is granted, and its line is busy, and its
place held, no longer.

In the 1 GHz grade the first queued write outside SI waits at most five
slots as well (make grade-arbiter-proof). A write finds at most four
pending writes ahead of it, so it is granted within 30 slots of its
decision and written at the next edge.

Move length
-----------

The length of a move is set by its steps (section 10). R is the request and
B the back-invalidate round trip at the ports, both 80 cycles in the
figures below. The worst case has a snoop every cycle, 16 queued
allocations, and every way of the filter in the old domain. The typical case
is the workload of section 16.10 (one snoop in four, one coherent request in
four, about 16 lines of the old domain). The table gives the bound of each
step and its length in the two cases.

===============================  ======================  ===========  ===========
Step                             Bound                   Worst        Typical
===============================  ======================  ===========  ===========
1 Read the entry                 4                       4            4
2 Pipeline drain                 6 plus credit stalls    6            2
3 Tracker drain                  R + 3                   83           83
4 Wait for queued allocations    8 per update, 24 for    236          2
                                 the last write, plus
                                 B + 4 for an entry
4 Walk, slot bound               4 x 256                 1,024        1,024
4 Walk, back-invalidate bound    12 per B + 11 cycles    7,826        182
5, 6 Back-invalidates, drain     B + 4 + 6               90           25
7 Rewrite                        5                       5            5
Total                                                    about 8,250  about 1,140
===============================  ======================  ===========  ===========

The table port takes four cycles to read the entry (the grant, the macro
read, the capture of the row and the done register) and five to rewrite it
(the grant, the read, the modify, the write and the done register).

The walk takes the longer of its two bounds. It earns one slot in four and
keeps earning while an earned slot waits for a snoop's, so under a snoop
every cycle it reads one set in four cycles, 1,024 cycles for the 256 sets
(2,048 in release 1.0). In the worst case the back-invalidate bound is the
longer, 86 rounds of 12 back-invalidates for all 1,024 ways. A round takes
B + 11 cycles, 91 in all: an entry is held for B + 4, and the walk needs
four free entries for its next set, whose back-invalidates leave up to 7
cycles after its read. Release 1.1 derived 84 cycles a round from the
entry alone (7,224 cycles in all), and the stand-alone filter bench took
7,735 cycles to walk a filter with every way in the old domain (review
finding RV-33).
In the workload the snoops take one slot in four, and the update of each
coherent request takes two, its read and its write, which is another two
in four. The walk is left about one slot in four, and its slot bound of
four cycles a set sets the typical move. Retried requests and
skipped updates leave it a few more.

With about 16 lines of the old domain, the last of them lies on average
about 15 sets before the end of the walk. Its back-invalidate is sent some
60 cycles before the walk ends and completes about 24 cycles after it,
which sets steps 5 and 6. The tracker drain waits for every general entry
busy at its start, so it takes one round trip even when the moving device
has nothing in flight. A move thus takes at most about 10.3 us at 800 MHz
with these round trips, and about 1.4 us typically. A longer B stretches
the worst case in proportion. A move under a snoop every cycle with about
16 lines of the old domain is set by the slot bound, and with the other
steps as in the typical case it takes about 1,140 cycles, as long as a
typical move. The same count gives about 2,150 cycles in release 1.0.

The bench run move prints the phases of every move from its MOVE_STATUS
polls, which are 64 cycles apart, so each phase edge is known to within 32
cycles. In that run (seed 1) the move under the workload took 1,120
cycles by its polls. The tracker drain showed in one poll, the walk took
1,024 cycles at 3.9 cycles a set, and no poll saw the other phases. The
derived 1,140 cycles are 2% longer, because the walk found a few slots that
retried requests and skipped updates left free, and the last line of the
old domain lay more than 84 cycles before the end of the walk. Release 1.1
took 1,056 cycles in the same run: the walk took 896 cycles at 3.6 cycles a
set and the back-invalidates showed in one poll. The shorter walk is taken
to come from the slots that the walk now keeps while another waits, which
was not traced slot by slot (run record release_1_1).

Reset length
------------

Each reset must be held low for 40 ns, which is 8 ring_clk and 32 clk
periods. The core reset sets the figure, because it must also be seen in the
ring domain and must hold the ring end of the crossing idle until the
acknowledge synchronizer has settled. Summed in series, each chain taking up
to three periods of its clock:

==============================================================  =====
Interval                                                        ns
==============================================================  =====
rst_n through its own synchronizer, 3 clk periods               3.75
Synchronized core reset into the ring domain, 3 ring periods    15.0
Acknowledge toggle settles in its synchronizer, 3 ring periods  15.0
One ring edge to clear the ring end of the crossing             5.0
Total                                                           38.75
==============================================================  =====

The ring reset alone needs 15 + 3.75 + 3.75 + 1.25 = 23.75 ns by the same
count. Both are covered by 40 ns. Every register with a synchronous reset is
cleared at the first edge at which its domain's reset is seen.

Credits
-------

A credit spent at edge e is returned by the fabric L cycles after it samples
the request, reaches the credit port register at e + 1 + L and the counter at
e + 2 + L, and can be spent again at e + 3 + L. Full rate therefore needs a
pool of at least L + 3 credits, 11 for the workload's L = 8, and the 7-bit
counter accepts pools up to 127. Back-invalidates spend credits from the
same pool.

Hold buffer
-----------

In the workload each of 64 devices sends about one request in 64 cycles.
Eight headers hold the moving device's requests for about 512 cycles,
which covers the read, the drains and about the first 420 cycles of the
walk, a little under half of a typical move of about 1,140 cycles. The
device's later requests, about 10 in a typical move, are rejected with
reason retry and counted, and the other devices are not held. Holding a
whole typical move would take about 18 headers, and a worst-case move of
about 8,250 cycles about 130 headers, some 16,000 flops, more than the rest
of the block's registers. A move under a snoop every cycle with few lines
of the old domain is as long as a typical one (Move length, above), so the
same figures hold for it. In release 1.0 such a move retried about 26 of
the device's requests and would have needed about 34 headers to hold
whole.

SEC-DED code
------------

A filter codeword w[63:0] holds the data d[56:0] in w[56:0], the check bits
c[5:0] in w[62:57] and an overall parity bit in w[63]. Data bit j takes the
Hamming position pos(j), the (j + 1)-th integer of 3 to 63 that is not a
power of two.

===========  ===================
Data bits j  Positions pos(j)
===========  ===================
0            3
1 to 3       5 to 7
4 to 10      9 to 15
11 to 25     17 to 31
26 to 56     33 to 63
===========  ===================

Check bit c[k] is the XOR of the data bits d[j] whose pos(j) has bit k set.
The masks over d[56:0] are given below, each covering 31 data bits.

====  =====================
c[k]  Mask over d[56:0]
====  =====================
c[0]  57'h155_5555_56AA_AD5B
c[1]  57'h199_9999_9B33_366D
c[2]  57'h1E1_E1E1_E3C3_C78E
c[3]  57'h1FE_01FE_03FC_07F0
c[4]  57'h1FF_FE00_03FF_F800
c[5]  57'h1FF_FFFF_FC00_0000
====  =====================

w[63] is the XOR of w[62:0], so a codeword has even parity, and the all-zero
word is a clean invalid entry. The decoder computes the syndrome
s = c'(w[56:0]) XOR w[62:57] and the parity p = XOR of w[63:0].

=====  ========  ==============================================================
p      s         Result
=====  ========  ==============================================================
0      0         Clean
1      0         Single error in w[63], corrected
1      2^k       Single error in c[k], corrected
1      other     Single error in the data bit j with pos(j) = s, corrected
0      nonzero   Uncorrectable
=====  ========  ==============================================================

The filter entry within d[56:0] is given in interface, section 3.7.

Throughput
----------

The pipeline accepts one request per clk cycle, so the peak rate is 800 M
lookups per second, 51.2 GB/s of 64-byte requests. Rejects keep the rate,
since they leave on their own port. Each cycle in which a back-invalidate
takes the egress, the fabric withholds a credit, or the ring or the move
engine takes the table port costs one request cycle at the root port, once
the skid buffer has filled. At full offered load the forward rate is
therefore 1,000 per 1,000 cycles minus the back-invalidates sent in them,
and full rate holds in a window without these events, with R up to
TRACKER_ENTRIES (section 16.1) and with RDS and RDO, and EVC and WB, each at
most one request in (R + 9) / 16, which is one in 5.6 at R = 80.

The workload that measures the rate offers a request every cycle from 64
devices on 4 buses. Of every 8 requests, 3 are RD, 3 WR, 1 RDS or RDO and 1
EVC or WB. RDS and RDO allocate lines in sets taken in rotation, and each EVC
or WB retires its device's oldest resident line, so the resident lines stay
near a quarter of the 1,024 ways and spread evenly over the sets, and
victims are rare. Victims are counted and printed, and a directed run
overfills one set. Snoops come one cycle in four, half of them to resident
lines. The fabric completes each request TRACKER_ENTRIES cycles after
sampling it and returns each credit 8 cycles after the request, from a pool
of 32. The testbench's workload run gives 1,000 lookups per 1,000 cycles
with no victims.

Tracker size
------------

The block's size is counted on the synthesized netlist, as the standard
cells that carry its function. Taps, fill, clock-tree cells and the buffers
of timing repair are implementation cells, reported beside that count and
not in it. The tracker was synthesized at three sizes with the settings of
the flow, and the table below gives the standard cells of each netlist
(runs, tracker size by synthesis).

===============  =====================  =====================
TRACKER_ENTRIES  Synthesized cells      Difference to 50,000
===============  =====================  =====================
64               46,305                 -3,695
72               48,363                 -1,637
80               50,584                 +584
===============  =====================  =====================

Each step of eight entries costs about 2,100 cells, most of them entry
registers and the line comparators. TRACKER_ENTRIES is set to 80, the size
nearest 50,000 and the top of the accepted range. The round trip covered at
full rate is then 80 cycles, REQ_ENTRIES is 85 and the request IDs run from
0 to 84. At placement, with scan flops, clock gates, OCV and uncertainty, the
worst setup slack at SS was +85.5 ps, into a filter way's write data, and
the R3 allocation hit behind the wider tracker compare had +87.6 ps (runs,
placement at 80 entries). The compare therefore needs no change to the
pipeline.

Protocol model results
======================

Two Murphi models check the coherence protocol. The message model holds the
devices' caches, the device table, the request pipeline reduced to one
decision at R3, the hold buffer, the tracker's request and back-invalidate
entries with their line match, both update queues, one filter set, the move
engine's steps, the fabric and the home agent, and treats any message that a
state does not expect as an error. The pipeline model steps one clock edge
at a time through the filter slots S1 to S3 with the write queue and the
bypass, the update queues, the R2 match, the R3 compare with the edge
before, the stall of WB and EVC at R3, the snoop match at S2 and S3, and
back-invalidate allocation at S3. Together they check single ownership,
that the filter covers every holder, that a snoop never answers MISS without
conflict while a device may hold the line, that dirty data is never lost,
that no allocation and release of one line are pending together, that each
update is applied once, deadlock, and that every request completes. What
the models leave out is given in dap protocol models, section 5.

Each run below passes with the protocol as specified here. Times are wall
clock at 4 threads, from the run of the models of release 1.2. The pipeline
model holds no walk and no earned slot, so the counts of release 1.2 are
judged by the proof run arbiter-proof (section 16), and pipeline_ring checks
that a ring read takes effect in slot order and is granted within 7 slots
of waiting in the model's small configuration.

==================  ==============================================  ==========  =====
Run                 Size                                            States      Time
==================  ==============================================  ==========  =====
message_move        2 devices in domains 0 and 1, 1 line, 1 way,    31,665      0 s
                    2 request entries, 2 back-invalidate entries,
                    queues of 1, a move to a read-only domain
message_one_domain  2 devices in one domain, 2 lines, 1 way         4,142,685   117 s
                    (victims), no move
message_three       3 devices in one domain, 1 line, sharer count   19,074      0 s
                    saturating at 2
pipeline            2 request lines, snoops to one line, 1 way,     416,525     78 s
                    2 request entries, 1 back-invalidate entry,
                    write queue of 2, queues of 1
pipeline_ring       as pipeline, but 1 line, queues of 2, and ring  68,158      6 s
                    reads of the filter way with the rule of
                    release 1.2
==================  ==============================================  ==========  =====

The models forced the changes below to the protocol as first written. The
table gives the case that fails without each. Variants of the models without
the changes are kept and must each report their own error.

+------------------------------+----------------------------------------------------+
| Change                       | Counterexample without it                          |
+==============================+====================================================+
| A snoop that misses the      | A move's walk freed a line held in S and opened    |
| filter but matches a busy    | its back-invalidate. The home agent's INVALIDATE   |
| back-invalidate answers      | snoop for another device's RDO of the line         |
| HIT_E in its domain with     | answered MISS, and the RDO was granted while the   |
| conflict (section 7)         | old holder still had the line.                     |
+------------------------------+----------------------------------------------------+
| The last moved device's WB   | A WB was still on the link when an INVALIDATE      |
| or EVC is judged in its      | snoop removed its line and a move rewrote the      |
| previous domain until the    | device's entry. The WB was rejected NO_WRITE in    |
| next move (section 4)        | the new domain and its data was lost.              |
+------------------------------+----------------------------------------------------+
| Rule F3 widened (interface,  | A device's EVC was still on the link when another  |
| section 8)                   | device of its domain took the line with RDO. The   |
|                              | EVC completed last and freed the new owner's       |
|                              | entry.                                             |
+------------------------------+----------------------------------------------------+
| A request stalled at R3      | A WB stalled behind a full release queue just      |
| keeps its compare results    | after an RDS of its line was forwarded. It lost    |
| (section 4)                  | the compare with that RDS, went without            |
|                              | skip_update, and its release freed the new         |
|                              | sharer's line.                                     |
+------------------------------+----------------------------------------------------+
| WB and EVC stall at R3       | By rule F3 a back-invalidate completes once the WB |
| instead of RETRY (section 4) | is accepted at the root port. A WB then rejected   |
|                              | RETRY for want of an entry or place would be the   |
|                              | only copy of the line and be lost.                 |
+------------------------------+----------------------------------------------------+

The home agent's use of the conflict flag was left open and was settled for
the models as rule F6 (interface, section 8). An allocation update never has
to wait for a release update of its line, because the R2 match and the kept
compare keep the two from being pending together, which both models check.

RTL freeze
==========

The RTL is frozen at commit 4811baa. It was first frozen at commit 7194b3c,
after the first pass through routing and the whole sign-off run. Two
changes followed, both in commit 4811baa. TRACKER_ENTRIES went from 48 to
80, because the block's size is counted on the synthesized netlist and 80
comes nearest 50,000 cells there (Tracker size, section 16). Step 5 of a
move waits only for the back-invalidates busy when the walk ends, after
review finding RV-2 showed that the old rule could hold a move for ever.
The outline was derived again from the resized netlist (Floorplan, section
13). A later change to the RTL needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message.

Release 1.1 leaves that RTL as it is and changes a patched copy. The walk
keeps earning slots while one waits (section 7), and the assertion enables
start low, so that a random start cannot turn them on before the first
reset.

Release 1.2 leaves the RTL and the patch of release 1.1 as they are and
applies a patch of its own after it. Earned slots are counted, the update
queues are served in turn, a waiting ring access becomes due, and while the
walk runs allocations keep to the back-invalidate entries that the walk
leaves (section 7). The patch adds ten registers to the filter's arbiter
and removes two.
