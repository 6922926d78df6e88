..
   ----------------------------------------------------------------------------
   arbiter_proof.rst
   Bounds of the slot arbiter of release 1.2
   ----------------------------------------------------------------------------

=================================================
Run record: arbiter_proof, slot arbiter bounds
=================================================

1. Method
=========

``make arbiter-proof`` checks the snoop filter of release 1.2 alone, in the
harness ``tests/filter/arbiter_harness.sv``, with Yosys and ABC. Every input
is free apart from the rules of the filter's ports: core reset in the first
cycle, scan inputs low, a snoop offered only after initialization and held
with its fields until it is taken, a ring access held until it is taken,
places taken only while free and one a cycle, an update only for a reserved
place, and a walk started only while the walk is idle. The way macros are
cut out, so their data is free in every cycle, and so are the write masks,
back-invalidates and walk errors that S3 decides, within what the RTL
guarantees of each. Every cut adds behaviours, so a proof covers the real
filter. The clock gates are taken as register enables.

Each bound is proved (ABC's dprove, which runs induction, interpolation and
PDR) and the next smaller one must be refuted by a trace of up to 80 cycles
from bounded model checking, so the bound is the smallest. A bound that
neither is proved nor refuted within 600 s fails the run. The trace of each
refutation is printed cycle by cycle.

2. Results
==========

The table gives the run of the final patch of release 1.2 (2 min 26 s at 4
threads). The walk is checked twice, with walks that may start at any time
and with walks that start after initialization.

===============================================  =========  ============================
Property                                         Proved     Refuted, at cycle
===============================================  =========  ============================
Ring access wait from its arrival, cycles        14         13, at 16
Owed walk slots                                  6          5, at 42 (43 after
                                                            initialization)
Owed update slots                                6          5, at 52
Lone snoop not held loses at most one slot       proved     ..
===============================================  =========  ============================

The ring trace: a ring access to set b5h arrives at cycle 2. Two snoops of
its set take slots before it is due, the second still stands in S1 when it
becomes due at cycle 6, and then three snoops with no contention, whose
writes refill the write queue, go ahead of it while the due access empties
the queue. It is granted at cycle 16.

Both counts reach six, the value at which they stop earning. The walk gets
there when back-invalidate entries free and fill in step with the slots
that it could take, and the updates when a walk owed two slots and a snoop
with no contention every four cycles take every slot that they could use.

3. Earlier runs
===============

The first runs of the proof, on the patch before its last change, found the
faults of review finding RV-35: a walk started during initialization earned
a slot every four cycles while initialization took every slot, and the
walk's and the updates' counts reached seven and wrapped to zero in the two
cases above. The patch now earns walk slots only after initialization and
stops both counts at six. The same runs proved the ring bound of 14 cycles,
which the assertion a_ring_wait now checks in place of 24 slots.

``make arbiter-proof-case`` shows the script failing: the filter of release
1.1 misses a ring bound of 14 cycles (a trace at cycle 17, and an earlier
run found it missing 60 cycles too), and release 1.2 misses a bound of 13.

4. Not covered
==============

The ring bound counts from the end of initialization, and a ring access
that arrives during it also waits for the rest of the 256 cycles. The
harness allows core resets of one cycle, and it leaves out scan mode, X
values, the snoop port and the ring node.
