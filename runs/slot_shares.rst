..
   ----------------------------------------------------------------------------
   slot_shares.rst
   Walk, update and ring figures of release 1.2
   ----------------------------------------------------------------------------

==========================================================
Run record: slot_shares, the filter's slots in release 1.2
==========================================================

1. Cause
========

In release 1.1 the walk kept one earned slot and an age that stopped at
seven. With the update queues competing under a snoop every cycle, a walk
held off by an update slot, a forced write and a snoop that had lost a slot
dropped its next earned slot, and took 243 slots in 1,000 where one in four
is required (review finding RV-15). A ring access to a filter way got only a
slot that nothing else needed, so under a snoop every cycle it was never
answered (RV-18). Release 1.2 counts the earned slots and makes a waiting
ring access due (specification, section 7).

2. Measurement
==============

The testbench patch of release 1.2 adds a phase to the snoop_storm run,
after the phase with snoops alone. A QUERY is offered at the snoop port
every cycle, and device 101 moves from domain 7 to 5, so the walk runs.
Lines of the old domain lie in 18 of every 32 sets, and each one's
back-invalidate appears on fab_req 4 cycles after the walk's slot for its
set, which timestamps the walk. The window runs over three whole periods of
32 sets, from set 24h to 84h. Both update queues hold updates throughout:
an EVC or WB always stalls at R3 on a full release queue, and RDS and RDO of
other devices are resent at once when rejected, so every forward marks one
update written. Ring accesses to filter ways (reads, and writes of the word
read) follow one another once the window has closed, while the walk still
runs. A ring access that is not answered within 2,000 cycles prints the
time-out as its figure, fails the run and stops the snoops, so the ring
stays in step.

3. Results
==========

The table gives the figures of the phase on the RTL of both releases. The
release 1.2 run is the bench of the sign-off command
(``signoff run signoff/dap_eco2.toml --only design,bench``), and the release
1.1 run is ``make eco2-bench-case``, which applies the testbench patch of
release 1.2 to the sources of release 1.1.

======================================  ====================  ====================
FIGURE                                  Release 1.2           Release 1.1
======================================  ====================  ====================
walk_slots_per_kslot (snoops alone)     250                   250
walk_slots_per_kslot_updates            250 (each period of   243 (periods of 131
                                        32 sets 128 cycles)   to 133 cycles)
update_slots_per_kslot_updates          125 (24 release and   127 (50 release, no
                                        24 allocation)        allocation served)
ring_filter_wait_cycles                 36 (7 accesses)       2000, the time-out
Verdict                                 BENCH PASS            BENCH FAIL, 2 checks
======================================  ====================  ====================

With the filter idle a filter-way TABLE_READ or TABLE_WRITE took 28 cycles
and a REG_READ 24, as the interface document states. On release 1.1 the
waiting access was answered 2,032 cycles after its last word, once the
snoops had stopped.

4. Notes
========

Release 1.1 reads 243 only with an uneven pattern of forced writes. With
regular planted lines, or with no walk writes, it read 250, so the planted
pattern (5D9DC9F0h over 32 sets) was chosen among twelve random ones to show
the fault. The ring accesses stay outside the window because a due access
empties the write queue and the walk can then meet its back-invalidate
limit for a cycle (review finding RV-34). With them inside and random
planted lines the walk read 249. The stand-alone filter bench measures the
shares by its own grants (phase storm_updates: 248 walk slots in 1,000 ready
cycles and 124 update slots in 1,000, ring waits of at most 13 cycles up to the taken pulse, which follows the grant).
