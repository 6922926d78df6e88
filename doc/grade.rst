=====================================================
dap device-assignment partitioner: 1 GHz speed grade
=====================================================

.. sectnum::
   :suffix: .

Design
======

Release 2.0 is the function of release 1.3 at a core clock of 1.0 ns, laid
out afresh in the outline and pins of releases 1.2 and 1.3, so that it
takes the same slot in the hub. The ring clock stays at 5.0 ns and scan shift at
10 ns. The port budgets stay in ns as the specification gives them, so the
block keeps 250 ps less of every core cycle, and the snoop ports keep only
150 ps inside the block (1.0 ns less the 810 ps budget and 40 ps of
uncertainty).

The grade's RTL is the RTL of release 1.2 with two patches of its own
applied after the patches of releases 1.1 and 1.2: the grade's pipeline
(``grade/rtl.patch``) and the due write of release 1.3 in the grade's
arbiter (``grade/rtl_write.patch``). TRACKER_ENTRIES stays 80, every table,
queue and rule of release 1.3 stays unless this document names it, and the
testbench of release 1.2 is the grade's testbench, unchanged, run with a
core period of 1.0 ns, beside the write wait bench of release 1.3. The grade's sign-off configuration is dap_1g.

Every pipeline stage that the grade adds is asked for by a timing report of
release 1.2 or by a review row, and the reports of the grade's own placement
at 1.0 ns decide the stages that follow. Paths that miss by less than about
250 ps at 1.0 ns are left to synthesis and LVT cells first.

Pipeline changes
================

The table lists each change against release 1.2 and the report that asks
for it. The report figures are the routed databases of release 1.2 at SS
in the functional mode at 1.25 ns (specification, section 16, run records).

====  ===========================  ============================================  =====================================
No.   Change                       Work                                          Asked for by
====  ===========================  ============================================  =====================================
G-1   Snoop capture register       snp_req_valid and the used fields of          Snoop input into the snoop port's
                                   snp_req_data enter one register at the        entries, +54.5 ps in release 1.0
                                   north edge on the ungated clock. The queue    behind 195 ps of hold buffers, an
                                   entries load from it one edge later, and a    input buffer and a fanout to four
                                   snoop that finds the queue empty is offered   gated entries. Snoop port, 223 ends.
                                   to the arbiter straight from it, so the
                                   snoop keeps its slot edge.
G-2   Snoop ready port register    snp_req_ready comes from a register of its    snp_rsp_valid +127 ps, which leaves
                                   own that drives only the pin. The queue's     the snoop outputs 123 ps short at
                                   own copy feeds its count and room check.      1.0 ns. The ready register of
                                                                                 release 1.2 also fans out inside.
G-3   Filter issue register (SI)   The slot choice is registered with the        Way macros' address and enable,
                                   macros' set, way enables and write enable.    +4.5 ps behind the slot arbiter.
                                   The macros read or write at the next edge,
                                   which is the S1 edge as in release 1.2.
G-4   Write places                 WRITE_QUEUE_DEPTH is 5. A write leaves the    Follows from G-3 (one more read in
                                   queue at the edge at which the macros         flight), and keeps the snoop bound
                                   write it, and every read in SI, S1 and S2     at 6 cycles with no slot to lose.
                                   counts for a place. One place is kept for
                                   a snoop that meets no contention
                                   (section 4).
G-5   Fabric port register (R5)    The egress register of release 1.2 becomes    fab_req_hdr[113] +183 ps, and a
                                   stage R4, and every fab_req output comes      clock-to-output that rose from 815
                                   from a register at the east edge (R5) that    to 887 ps in release 1.2. Both miss
                                   copies R4 with no logic.                      at 1.0 ns.
G-6   Reject port register (R5)    rp_rej_valid and rp_rej_data come from a      Bench runs workload, permissions,
                                   register at the west edge that copies the     conflicts, filter, move, stalls
                                   reject register R4, so that a reject leaves   and resets failed with G-5 alone
                                   one cycle later, as a forward does.           ("outcome out of order"), because
                                                                                 a reject then overtook the forward
                                                                                 of the request ahead of it.
G-7   One more request entry       REQ_ENTRIES is TRACKER_ENTRIES + 6 (86),      Follows from G-5, which holds every
                                   so RD, WR, RDS and RDO may hold 84            entry one cycle longer. Without it
                                   entries. Request IDs run from 0 to 85.        full rate would hold only up to a
                                                                                 round trip of 79 cycles.
====  ===========================  ============================================  =====================================

Paths of the filter's write queue (501 ends), allocation queue (228), S2
word (164), release queue (97) and last word (91), and the tracker's
back-invalidate entries (717), were within 139 to 250 ps of failing in
release 1.2. They get a stage only where the grade's placed timing at
1.0 ns still misses them after synthesis with LVT cells. The placement of
the grade's sources with G-1 to G-7 (SS, functional mode, scan flops and
clock gates in, ideal clocks) has no failing end: the worst is +9.1 ps at
snp_req_ready, the snoop response outputs follow at +30.7 ps, the way
macros' write data from the write queue's head at +57.2 ps, the write
queue's entries at +122.9 ps and the back-invalidate entries at +127.8 ps.
No stage was added for those paths. The snoop path would have no cycle left
for one, so such a stage would have to stay off the snoop's answer.

Latencies
=========

The table gives the latencies that change. Cycles are core cycles, counted
at the ports as in the interface specification.

=============================================  ==============  ==============
Item                                           Release 1.3     Grade
=============================================  ==============  ==============
Snoop, no contention, snoop sampled to         5               6
response sampled by the home agent
Snoop, no contention, worst case (bound 6)     6 (one slot     6 (no slot
                                               lost to a       lost)
                                               forced write)
Snoop of the set of a due ring access          15              16
Request sampled on rp_req to its forward or    6               7
reject sampled on fab_req or rp_rej
Entries for full rate at round trip R          R + 3           R + 4
Credit pool for full rate at credit return L   L + 3           L + 4
Ring access to a filter way, from grant to     2               3
answer in the filter
Ring access wait in the filter, from arrival   14              14
Ring access to a filter way under load,        48              55
answer bound (interface, section 7)
=============================================  ==============  ==============

The edges of a snoop with no contention are listed below.

====  ==========================================================================
Edge  Event
====  ==========================================================================
0     snp_req_valid and snp_req_ready sampled, snoop in the capture register
1     Slot won, issue register loaded (SI)
2     Macros read (S1)
3     Four words corrected and registered (S2)
4     Compare, bypass and decision registered (S3)
5     Response register loaded, snp_rsp_valid high (S4)
6     Home agent samples the response
====  ==========================================================================

Slot rules
==========

The order of the slot rules is that of release 1.3 (specification,
section 7). Only the write rule and what counts as in flight change.

The write load is the number of queued writes, less a write that stands in
SI, plus the reads in SI, S1 and S2 that may write. A write in SI leaves the
queue at the next edge, so its place is counted free from the cycle in
which it stands in SI. A read that may write is granted only while the load
is at most 3, except a snoop that meets no contention, which may take the
fourth place. A write is forced (rule b) when the load is 5, or when it is
4 and no snoop without contention waits. A load of 5 can only follow such a
snoop, and the forced write that follows brings it back to 4 before any
snoop can again be without contention. A corrected word of a read that
reserved no place is written back only while the queued writes, less one
in SI, and the reads in SI and S1 that may write leave at least three
places.

A snoop meets no contention when no other snoop waits ahead of it in the
snoop queue or stands in SI, S1 or S2. Earned slots, a due ring access and
the writes ahead of it, and a due write, yield to such a snoop as in
release 1.3, and the forced write now does too, so the snoop
wins its slot at edge 1 and is answered at edge 6, unless a due ring access
holds its set.

A write issued to SI stays at the head of the queue until the macros have
written it, and it is no longer offered for a slot. A pending write is due
once the first queued write outside SI has waited four slots, and it then
takes a slot at (c) as in release 1.3, so that write waits at most five
slots and a write is granted within 30 slots of its decision
(specification, section 16). A read in S1 takes the
words of every write still in the queue, this one included, by bypass, so a
read granted one slot before a write of its set still sees that write.
Reads and writes of one set therefore still take effect in slot order.

A ring access waits until no operation in SI, S1 or S2 and no queued write
holds its set. It is granted with no queued write other than one in SI, and
that one must be of another set. A due ring access keeps the slot while the
last queued write of its set stands in SI, so that only a snoop with no
contention can take it. Without this, reads of later rules could take that
slot in every round and hold the access for ever (RV-37). The reservation
of back-invalidate entries counts a walk read or an allocation in SI as one
in S1.

The grade's proof run gives the bounds with these rules. The owed walk and
update counts reach six and no more, as in release 1.3, a snoop with no
contention is taken at once, and the first queued write outside SI waits at
most five slots, four being refuted. A ring access waits at most 14 cycles, and 14
in the worst case, because a wait of 13 is refuted by a trace. The bound of
14 is proved by k-induction over 20 cycles, with the write queue's pointers
and load and the filter's own wait count asserted beside it, since the
bound alone is not inductive (RV-50). The filter bench's longest wait is 14
cycles. The figures below take 14 cycles, 10 after the access is due, so a
snoop held by a due access waits at most 10 slots and is answered within 16
cycles.

An idle ring access to a filter way is answered within 40 cycles of its
command at 1 GHz, against 32 at 800 MHz, at every phase of the two clocks
(35 and 28 measured at one phase), because the ring's own stages take more
core cycles. With the wait of 14 cycles, and the answer taken at a ring
edge, an access under load is answered within 55 cycles at 1 GHz, which is
the grade's bound. The bound of 48 cycles of releases 1.2 and 1.3 does not
hold in the worst case at 1 GHz. The testbench's storm, whose limit is 48
cycles and stays so, gives 45.

Derived figures
===============

The port stage R5 holds every tracker entry one cycle longer, and SI delays
every filter operation by one cycle. The figures of the specification,
section 16, that change are given below for R = B = 80 cycles.

===========================================  ==============  ==============
Figure                                       Release 1.3     Grade
===========================================  ==============  ==============
Back-invalidate entry held                   B + 4           B + 5
Back-invalidates carried by 16 entries       one in 5.25     one in 5.3
                                             cycles          cycles
Walk round of 12 back-invalidates            B + 11          B + 13
Walk, every way in the old domain            7,826 cycles    7,998 cycles
Walk in the filter bench, which has no R5    7,826 cycles    7,912 cycles
Tracker drain of a move                      R + 3           R + 4
Worst-case move                              about 8,200     about 8,400
                                             cycles          cycles
===========================================  ==============  ==============

A round of the walk's back-invalidate bound takes the entry's B + 5 cycles
and up to 8 cycles from the grant of the walk read to the last of its
back-invalidates. The typical move stays set by the walk's slot bound of
four cycles a set, about 1,140 cycles, which is 1.14 us at 1 GHz.

What stays
==========

The function at the ports is that of release 1.3 within the specification:
one lookup per clock, an uncontended snoop within 6 cycles, the walk's one
slot in four under a snoop every cycle with and without the update queues
competing, the update queues' one slot in eight, and the move. The ring
access bound under load is 55 cycles at 1 GHz (section 3). Formats, registers, outcomes and the order of
outputs at each port are unchanged. The outputs keep their values between
transfers as in release 1.3, one cycle later on fab_req and rp_rej. Resets keep their
length and effect, and a request in R4 or R5 at a core reset is abandoned
with the rest of the core, as the fabric resets with it.

Verification
============

The testbench of release 1.2 runs on the grade's sources in the sign-off
configuration dap_1g, which runs every bench run at the core period of its
first clock, 1.0 ns. Checks that the grade needs beyond it stand in files of
their own and only add. The filter bench and the arbiter's proof run on the
grade's filter from patched copies (``make grade-filter-harness``, ``make
grade-arbiter-proof``), and every changed check is named in the design
review with its reason. The write queue has a proof of its own (``make
grade-write-queue-proof``), which checks that its pointers stay within the
five entries and that its bypass gives the youngest queued write of each
way.

The testbench's snoop_storm run waits for the ring answer of the move's
register write, about 80 ns, before it watches for the walk's first
back-invalidate. At 1.0 ns the walk gets there first, so the run's set-up
check fails (RV-39). A copy of the testbench with that write moved beside
the watch, and nothing else changed, is the grade's own added run.

The table gives the runs on the grade's sources at commit 115c01b, except
where a row names another commit.

==========================================  ==========================================================
Run                                         Result
==========================================  ==========================================================
Sign-off lock, design and bench (dap_1g)    Lock passes. 11 of 12 bench runs pass. snoop_storm
                                            fails its set-up check (RV-39), and design misses the
                                            grade's functional SDC, which the layout adds.
Bench figures at 1.0 ns                     Snoop latency 6 cycles, 1,000 lookups in 1,000 cycles,
                                            no retries or victims, move 1,080 cycles
snoop_storm at 1.0 ns                       Walk 250 slots in 1,000 with and without the update
                                            queues, updates 122, ring wait 45 cycles
snoop_storm at 1.25 ns                      Pass: walk 250, updates 125, ring wait 40 cycles
snoop_storm copy at 1.0 ns, move's write    Pass on seeds 1 to 3: walk 250 and 250, updates 125,
beside the watch (make grade-storm)         ring wait 45 cycles (commit 07bf9af)
Function checks with that copy at 1.0 ns    Bench, netlist runs and coverage pass (99.6% of lines,
(make grade-storm-signoff, diagnostic)      98.9% of branches), mutants 27 of 30 and 20 of 20
                                            (commit 07bf9af)
Filter bench, usual phases                  Pass: 171,461 lone snoops all answered in 6 cycles,
                                            held snoops within 13, ring wait 14, longest walk
                                            7,004 cycles
Arbiter proof, owed counts and lone snoop   Owed walk and update slots at most 6 proved and 5
                                            refuted, a lone snoop taken at once proved
Arbiter proof, ring wait                    13 refuted at cycle 16; 14 proved by k-induction over
                                            20 cycles in 31 s (commit 249e4fd), fails at cycle
                                            17 on the plan's rule
Coverage and mutants (dap_1g)               Not run, because snoop_storm fails at 1.0 ns
Coverage at 1.25 ns, outside the project    99.6% of lines, 98.9% of branches
Mutants at 1.25 ns, outside the project     Both bars met, survivors 6, 7, 24 and 30 (run record
                                            grade_rtl)
Lone snoop proof on mutant 24               Fails on the filters of release 1.2 and of the grade
                                            (make update-behind-case)
==========================================  ==========================================================
