=================================================
dap device-assignment partitioner: design review
=================================================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by reading concrete cases through
it against the requirements, the budgets and the design's own hazards. The
first review found DR-1 to DR-22, and a second review of the revised plan
found R2-1 to R2-6. The protocol models then found four more, M-1 to M-4,
which are described in the specification, section 17. The resize of the
tracker from 48 to 80 entries changed the architecture, and a review of the
changed specification against the requirements found RV-1 to RV-8. Every
finding below held and is fixed in the specification, except DR-18, RV-1,
RV-3, RV-4 and RV-5, whose reasons are given.

The last column names the testbench run, the protocol model or the check
that covers the case. The testbench runs are workload, snoop_latency,
permissions, conflicts, filter, move, snoop_storm, errors, stalls, resets
(on two seeds, one from a random start) and ring_resets. The power grid,
static IR and clock-slew checks ran in the sign-off of the routed block. The
Vt report and the floorplan check also run in CI.

The findings and their fixes are listed below.

=====  ========================================  ========  ========================================  ==============================
Case   Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ==============================
DR-1   Lines in S were never freed, so in the    Serious   A saturating sharer count lets the last   Bench run workload, the rate
       workload the filter filled after about              EVC free an S line, and there are 16      with victims counted. Bench
       8,000 cycles and nearly every RDS then              back-invalidate entries. The workload     run filter, an overfilled set.
       needed a victim. Four back-invalidate               allocates in sets taken in rotation and
       entries cut the rate to about half.                 retires each device's oldest line, so
                                                           about a quarter of the ways stay
                                                           resident.

DR-2   A WB that answers a back-invalidate       Serious   RD, WR, EVC and WB never wait on a        Message model. Bench run
       waited on that entry at R3, so neither              match, WB and EVC pass the hold, and by   filter, a dirty victim. Bench
       finished and the pipeline stopped. In a             rule F3 a back-invalidate completes only  run move, the mover's dirty
       move the device's WB sat in the hold                after the WB is accepted.                 line flushed.
       buffer while the walk waited for it.

DR-3   The round trip was counted inside the     Serious   The round trip is counted at the ports.   Bench run workload,
       tracker, so each entry was held 2 to 3              The tracker has TRACKER_ENTRIES + 5       completions TRACKER_ENTRIES
       cycles past the fabric's 64, giving 955             request entries, of which RD, WR, RDS     cycles after sampling.
       to 985 lookups per 1,000 cycles.                    and RDO hold at most TRACKER_ENTRIES +
                                                           3.

DR-4   A moving device filled the hold buffer    Serious   Requests beyond the hold buffer are       Bench run move, under the
       in a few hundred cycles, and its next               rejected RETRY and counted, the walk      workload. The other devices
       request blocked the in-order ingress of             holds at most 12 back-invalidate          ran at 908 lookups per kcycle
       all 16 domains for the whole walk.                  entries, and the move's length is         during the move, with 80
                                                           derived.                                  retries, at 80 entries.

DR-5   Device a held X in S, device b of the     Serious   Rules F1 and F2, updates applied at       Message model, two devices of
       same domain sent RDO X, and the entry               completion, and a sharer count that       one domain. Bench run
       became E without a being invalidated.               frees a line only at its last holder.     conflicts.
       After b's WB a snoop answered MISS while
       a still held X.

DR-6   When R3 stalled, the table macros read    Serious   The selected domain and masks are kept    Bench run stalls.
       the next row, and the request in R2                 in a stall copy while R3 stalls.
       resumed with another requester's domain
       and masks.

DR-7   A ring reset cleared the staging          Serious   The core copies the command and its data  Bench run ring_resets.
       register that still supplied a crossed              when it accepts them, and the ring's
       table write, so a whole row was written             staging and data registers have no
       with zeros.                                         reset.

DR-8   Uncorrectable ways had no defined         Serious   Single errors are written back. An        Bench run errors.
       behaviour. A walk that skipped one left             uncorrectable way is never free or a
       an old-domain line, taking one as free              victim, its set answers UNCORRECTABLE, a
       forgot a held line, and unscrubbed                  move that meets one stops with error,
       single errors could become double.                  and the ring can rewrite it. Error
                                                           injection serves test.

DR-9   With RDO L, another request and RDO L     Serious   The line is registered at the tracker at  Pipeline model. Bench run
       back to back, the second RDO was matched            the R2 edge and matched there, and R3     conflicts.
       before the first was allocated, and the             compares with the request one ahead.
       one-ahead compare saw only the middle
       request.

DR-10  A lone snoop to a set with a pending      Serious   A read takes the pending word by bypass.  Bench run snoop_latency.
       write waited for the write and was
       answered at edge 8.

DR-11  With a snoop every cycle and strict       Serious   The walk earns one slot in four and the   Bench run snoop_storm.
       priority, updates and the walk never got            update queues one in eight, each taken
       a slot, entries never retired and every             from a snoop after four slots of
       snoop answered conflict.                            waiting.

DR-12  Same-line RD and WR pairs stalled every   Minor     Only RDS and RDO are checked against      Bench run conflicts.
       domain.                                             matches.

DR-13  A ring write to the moving device's row   Minor     The read-modify-write is atomic, and      Bench run move.
       could be lost in the move's read-modify-            ring writes to that row are answered
       write.                                              BUSY.

DR-14  Credits granted while the resets were     Minor     The fabric grants no credit until 4       Bench run resets, on two
       skewed could be lost.                               cycles after rst_n rises (rule F4).       seeds, one from a random
                                                                                                     start.

DR-15  Ring commands were dropped while the      Minor     The ring node answers them CORE_RESET.    Bench run resets, on two
       core was in reset.                                                                            seeds, one from a random
                                                                                                     start.

DR-16  An eviction's back-invalidate could       Minor     A line enters the filter only when its    Message model only. Not
       overtake the victim line's own read                 completion arrives.                       checked at the ports.
       data.

DR-17  A move to the device's own domain         Minor     Such a move is done at once and walks     Bench run move.
       flushed the whole domain.                           nothing.

DR-18  Setting TRACKER_ENTRIES from the cell     Minor     None. The parameter stays within 48 to    Run records of the cell counts
       count looked like logic added to reach a            80, and each entry lengthens the round    at 48, 56 and 64 entries
       size.                                               trip covered at full rate.                (place_tracker) and at 64, 72
                                                                                                     and 80 (synth_tracker).

DR-19  M6 and M8 both run east-west, so no via   Minor     M7 straps join them, with cut pitches     Power grid and static IR
       joined them.                                        that the rules accept.                    checks of sign-off: pass,
                                                                                                     2.23% on VDD.

DR-20  SLVT was kept out only by don't-use       Minor     The library set holds RVT and LVT views   Vt report in CI, on the
       lists, which the platform overwrites.               only.                                     synthesized netlist and the
                                                                                                     placed DEF.

DR-21  One ICGx1 cannot drive a 45-flop tracker  Minor     About 8 flops per gate, or a stronger     Clock-slew check on the final
       entry within the clock-slew limit.                  gate with a buffered subtree.             layout: 44.1 ps at TT, 58.5 ps
                                                                                                     at SS.

DR-22  The core-size arithmetic was wrong,       Minor     The core is sized from the synthesized    Floorplan check in CI.
       although the outline held.                          area with scan flops, and the routed
                                                           utilization is stated.

R2-1   An RDS waiting at R3 on a back-           Serious   No request waits on a match at R3. An     Bench runs filter and
       invalidate blocked the WB that the back-            RDS or RDO that matches is rejected       conflicts.
       invalidate needed, because the WB could             RETRY. RD, WR, RDS and RDO hold at most
       not pass R3, and every root port hung. A            REQ_ENTRIES - 2 entries, so two are kept
       tracker full of RDOs that need other                for WB and EVC.
       devices' write-backs hung the same way.

R2-2   Device a's EVC of X completed after       Serious   A WB or EVC that meets an RDS, RDO or     Bench run conflicts.
       device b's RDO of X and freed the line              back-invalidate of its line, or a
       that b now owned, so the next snoop                 pending allocation update of it, is
       answered MISS. A late WB did the same.              forwarded with skip_update and leaves
                                                           the filter as it is.

R2-3   With a snoop every cycle the update       Serious   A coherent request reserves its update    Bench run snoop_storm.
       queue drained one update in eight cycles            place when it is forwarded, one of 16
       against two coherent completions in                 for RDS and RDO and one of 16 for EVC
       eight, and nothing held back                        and WB. The release queue drains past
       completions, so an update was lost after            stalled allocations.
       about 512 cycles.

R2-4   A WB of the moving device was accepted    Serious   Before the rewrite the move waits for     Bench run move.
       at the root port and stalled before R3,             every back-invalidate of the old domain,
       its back-invalidate completed, and the              then until the pipeline holds no request
       entry was rewritten first. The WB was               of the device.
       then judged in the new domain and
       rejected, losing dirty data. An
       eviction's back-invalidate just before
       the walk did the same.

R2-5   The walk read a set before a queued       Serious   The walk first waits until every          Bench run move.
       allocation of the moving device was                 allocation update queued before it has
       written there, so the line was never                been written.
       flushed.

R2-6   Eight sharers of one line saturated the   Serious   A count of 7 is sticky. Such a line is    Bench run filter.
       count at 7, seven EVCs brought it to 0,             freed only by an INVALIDATE snoop, a
       and the line was freed while the eighth             back-invalidate, a WB or a change to E.
       still held it.

M-1    A back-invalidate was open for a line     Serious   A snoop that misses the filter but        Message model. Bench runs move
       that the filter no longer held. The home            matches an open back-invalidate answers   and filter.
       agent's snoop for the hub's own RDO of              HIT_E in that back-invalidate's domain
       that line answered MISS, and ownership              with the conflict flag. Rule F6 says how
       was granted while the old holder still              the home agent uses the flag.
       had the line.

M-2    A WB was still on the link when an        Serious   A WB or EVC of the last moved device      Message model. Bench run move.
       INVALIDATE snoop had removed its line               that its new domain refuses but its
       and a move rewrote the device's entry.              previous domain permits is forwarded in
       It was judged in the new domain,                    the previous domain until the next move
       rejected NO_WRITE, and its data was                 starts.
       lost.

M-3    A device's EVC was still on the link      Serious   Rule F3 is widened. A device answers an   Message model. Bench run
       when another device of its domain took              invalidating snoop or a back-invalidate   conflicts.
       the line with RDO. The EVC completed                only after its own earlier EVC or WB of
       last and freed the new owner's entry.               the line has completed.

M-4    A WB that stalled at R3 lost the compare  Serious   A request that stalls at R3 keeps its R2  Pipeline model. Bench run
       with the RDS of its line forwarded just             match and its compare with the edge       conflicts.
       ahead, was forwarded without                        before, and also compares with every
       skip_update, and its release freed the              back-invalidate allocated while it
       new sharer's line.                                  waits.

RV-1   The block's size was counted on the       Minor     None. The size is the count of the        Run records synth_tracker and
       synthesized netlist, while the earlier              standard cells that carry the function,   hold_buffers. README instance
       plan counted the clock tree, hold                   and implementation cells are reported     row.
       buffers and repair too, by which 48                 beside it. The synthesized count at 80
       entries came nearest 50,000.                        is 50,584.

RV-2   After the walk, device c of the old       Serious   Step 5 takes a snapshot of the old        Bench run move, a stream of
       domain takes lines with RDO and device d            domain's busy back-invalidates when the   cross-domain RDS during the
       of another domain reads them with RDS               walk ends and waits only for those. A     wait. Message model run
       once in 80 cycles. Each RDS sends a                 later one serves a line that the held     message_move.
       back-invalidate to the old domain, busy             device cannot have.
       for 84 cycles, so step 5 never ends and
       the moving device stays held.

RV-3   The plan did not say that a walk read     Minor     None in the design, which issues a walk   Tracker and filter assertions
       needs four free back-invalidate entries             read only with four unreserved entries    on free entries in every bench
       beyond those reserved, so victims of                free and within the walk's 12. The rule   run.
       other requests seemed able to leave the             is now stated in the specification,
       walk short at S3.                                   section 7.

RV-4   At R = 80 each update queue place is      Minor     None in the design. Full rate with any    Specification, section 16.1
       held about 89 cycles, so 16 places carry            mix holds for the request entries only,   and 16.10. Bench run workload,
       one coherent request in 5.6 of each                 and the queue limit of 16 in R + 9 is     one in eight of each kind.
       kind. A mix with one WB in four stalls              stated as a condition of full rate.
       at R3 and runs at about 720 lookups per
       1,000 cycles.

RV-5   With opcodes drawn at random, 16 or more  Minor     None. The workload issues exactly one     Bench run workload, 1,000
       EVC and WB fall in an 88-cycle window in            RDS or RDO and one EVC or WB in each      lookups per 1,000 cycles.
       7.8% of windows at R = 80, and the                  group of eight requests, as the
       workload would lose rate.                           specification states.

RV-6   The move-length and hold-buffer figures   Minor     Recomputed at R = B = 80 against a        Bench run move, which prints
       assumed R = B = 48.                                 traced move.                              each move's phases.

RV-7   Outline, power and scan figures were      Minor     Restated from the routed build at 80      Floorplan check in CI. Sign-
       those of the 48-entry build.                        entries.                                  off run of the release.

RV-8   The review table and the RTL freeze       Minor     DR-18 names the new runs, and the freeze  Specification, section 18.
       predated the resize.                                is declared again with the resize and
                                                           the step 5 fix.
=====  ========================================  ========  ========================================  ==============================

Review of release 1.1
=====================

Release 1.1 changes the snoop filter's slot arbitration so that the flush
walk takes one slot in four under a snoop every cycle (specification,
section 7). The first patch let the walk's age run past four while its
slot waited. A review of that patch against the requirements and the
specification then read the changed rule through cases and tried to break
it with probe runs of the testbench, a monitor of the arbiter, and a bench
of the filter alone with random inputs. The probes stayed outside the
project, except the filter bench, which became ``tests/filter`` (make
filter-harness). The review found RV-9 to RV-20 below. RV-9, RV-13, RV-16
and RV-17 are fixed in the patch of release 1.1, RV-10 goes with RV-9, and
RV-15 and RV-18 stay open with their reasons.

The review proposed four registers of past snoop grants as the test of
contention. The patch uses the slot kinds already held in S1 and S2, which
record the snoop grants of the two cycles before, so that the change adds
no register to the routed database. A 4-bit walk age (RV-15) was not
taken for the same reason.

=====  ========================================  ========  ========================================  ==============================
Case   Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ==============================
RV-9   A lone snoop loses two slots and is       Serious   An earned slot takes a snoop's slot only  Filter bench (make
       answered after 7 cycles. The walk holds             while a snoop stands in S1 or S2. A lone  filter-harness): 0 of 25,103
       an earned slot while it waits for                   snoop can then lose only a forced write,  lone snoops after 6 cycles,
       back-invalidate room, and releases take             and two forced writes never follow each   while the released filter
       the idle slots before the snoop. As the             other. Assertion a_lone_snoop checks the  fails it with 8 at cycle 7
       snoop reaches S0 a back-invalidate                  rule in every bench run.                  (filter-harness-case).
       entry frees, the walk takes its slot,                                                         Assertion a_lone_snoop in
       and a full write queue takes the next.                                                        every bench run.
       Release 1.0 has the same case (5 of
       35,657 lone snoops in the review's
       filter bench).

RV-10  After each grant the walk stays due       Minor     Removed with RV-9, since a lone snoop's   Filter bench, lone snoops at
       against snoops, so while back-                      slot can no longer be taken by an earned  6 cycles: 222 of 25,103, and
       invalidates hold it, lone snoops lost               slot.                                     445 of 25,226 on the released
       their slot more often (29 of 337 at 6                                                         filter.
       cycles during a probe walk, 9 of 339 in
       release 1.0).

RV-11  Tried: the worst latency of a snoop that  None      None needed, since the requirement        Bench run snoop_storm.
       meets contention, with the walk at one              bounds only a snoop without contention.
       slot in four. A head snoop lost at most
       two slots in a row, an earned slot and
       then a forced write, so a snoop behind
       three others is answered by cycle 16.
       The storm run's largest was 14 cycles
       (13 in release 1.0).

RV-12  Tried: overflow and loss at the snoop     None      None needed. Ready, not depth, sets the   Bench run snoop_storm,
       queue while the walk takes more slots.              rate.                                     assertion a_no_overflow in
       The snoops' share during a walk under a                                                       every run.
       snoop every cycle fell from 613 to 504
       slots in 1,000, ready fell as it should,
       and every accepted snoop was answered
       in order.

RV-13  During a walk under a snoop every cycle   Minor     An update granted in the cycle that it    Bench run snoop_storm, its
       the updates took 112 slots in 1,000,                earns keeps the new slot. The review's    floor of 100 coherent
       against 123 in release 1.0, because a               probe gave 124 with that change.          forwards in 1,000 cycles.
       grant in the cycle that earns the next
       slot dropped that slot.

RV-14  Tried: the back-invalidate reservations   None      None needed. The reservation is           Bench runs move and
       with walk sets twice as often. The walk             recounted every cycle from S1, S2 and     snoop_storm.
       held at most 11 of its 12 entries, and              the last edge.
       a_bi_room and the tracker's count checks
       held in every run.

RV-15  The walk's age saturates at 7, so a walk  Minor     Open. A 4-bit age keeps up to four owed   Review probe of the storm run
       held three slots past due (an update                slots (248 in the same probe), but adds   only. The bench figure
       slot, then snoop_lost, then a forced                a register to the routed database.        walk_slots_per_kslot, with
       write) drops its next earned slot. In                                                         snoops alone, reads 250.
       the storm run with updates the walk took
       243 slots in 1,000.

RV-16  The configuration of release 1.1 set the  Serious   The bench patch adds a phase to the       Sign-off goals check of
       goal bench_walk_slots_per_kslot, and no             snoop_storm run that counts the snoops    release 1.1.
       bench run printed the figure.                       refused inside the walk (run record
                                                           walk_share).

RV-17  The specification still described         Minor     The slot list, the snoop bound and the    Documents of release 1.1.
       release 1.0, and its snoop bound                    move length are restated for the rule of
       derived edge 5 from a rule that held in             release 1.1, and the README and release
       neither release.                                    note name the closed weaknesses.

RV-18  Under a snoop every cycle a ring read of  Minor     Open. Release 1.0 behaves the same. A     None yet.
       a filter way was not answered in 8,000              ring access gets only a slot that no
       cycles in either release, and was                   snoop, earned slot or pending write
       answered once the snoops stopped.                   needs.

RV-19  Tried: a core reset with an owed walk     None      None needed.                              Bench runs resets, errors,
       slot, a walk that ends or stops on an                                                         move and snoop_storm.
       uncorrectable way with an age of 4 or
       more, and the initialization walk. The
       walk's token and age clear once the walk
       leaves RUN, and core reset clears every
       arbiter register.

RV-20  Tried: the assertion enables that now     None      None needed.                              Bench run resets from a random
       start low. A random start no longer                                                           start, simulator seed 3.
       turns the checks on before the first
       reset.
=====  ========================================  ========  ========================================  ==============================

The review's measurements compare release 1.0 with the first patch of
release 1.1, which had neither the test of contention nor the kept update
slot. The final patch was measured by the filter bench and the bench runs
named above, not by these probes.

===================================================  ===========  ===========
Measure (review probes)                              Release 1.0  First patch
===================================================  ===========  ===========
Walk slots in 1,000, storm run with updates          116          243
Walk slots in 1,000, snoops alone                    124          248
Update slots in 1,000 during the walk, storm run     123          112
Largest snoop latency in the storm run, cycles       13           14
Lone snoops with two lost slots, filter bench        5 of 35,657  13 of 35,531
===================================================  ===========  ===========

Review of release 1.2
=====================

Release 1.2 counts the earned walk and update slots, serves the two update
queues in turn while both are ready, and makes a ring access to a filter
way due after four slots of waiting (specification, section 7). A review of
the patch against the requirements read the changed rules through cases and
tried to break them with probe phases and monitors in a copy of the filter
bench, and with probe runs of the block testbench. The filter bench runs
used simulator seeds 1 to 24, 101 to 196, 201 to 248 and 301 to 348. The
probes stayed outside the project, and four of them became part of it: the
victim stream of RV-21 as filter phase victim_walk, the limit on held snoops
of RV-23, the update-share limit of RV-24 and the ring grant assertion of
RV-28. The review found RV-21 to RV-32 below. RV-21 was a real fault, also
in release 1.1, and is fixed in the patch of release 1.2. RV-23, RV-24,
RV-27, RV-28 and RV-32 are answered in the documents, benches and
assertions, and the other cases held. RV-33 was found afterwards by the
walk limit of phase victim_walk, RV-34 by the block bench's share
measurement, and RV-35 and RV-36 by the proof run arbiter-proof, whose
harness leaves the filter's inputs free apart from the rules of its ports.
RV-35 is fixed in the patch.

=====  ========================================  ========  ========================================  ==============================
Case   Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ==============================
RV-21  RDS and RDO of other devices to new       Serious   Fixed in the patch of release 1.2. While  Filter phase victim_walk,
       lines in full sets, at the allocation               the walk runs, an allocation is ready     which fails a walk longer than
       queue's limit (one in 5.3 cycles in the             only if the entries that allocations      7,826 cycles (longest 6,830 at
       filter bench, with round trips of 80),              hold, with its own and those reserved in  seed 1), and make
       keep about 15 of the 16 back-invalidate             S1, S2 and at the last edge, stay within  victim-walk-case, which fails
       entries busy with victims. The walk                 the 4 entries that WALK_BI_LIMIT leaves   the filter of release 1.1. No
       never finds the four free entries of                of BI_ENTRIES (specification, section 7,  block bench run of a move
       rule (l), so it earns nothing and reads             rule k). It adds no register. During a    under a victim stream was
       no set. In the filter bench at seed 1,              walk, allocations that need a victim      added.
       with a fill phase and then the victim               then wait, and more RDS and RDO are
       stream, the walk starts at edge 30,290              retried.
       and reads no set in the 200,000 cycles
       of the phase. Release 1.1 does the same.
       In the block testbench one victim in 6.5
       cycles stretched a move's walk to 3,136
       cycles, 12.3 a set.

RV-22  Tried: the bound of a snoop with no       None      None needed.                              Filter bench (make
       contention (edge 5, bound 6) with due                                                         filter-harness), assertion
       ring accesses, earned walk and update                                                         a_lone_snoop in every bench
       slots, forced writes and core resets. In                                                      run.
       216 filter bench runs of the usual
       phases, storm_rings and the probe
       phases, none of 4,029,203 lone snoops
       took more than 6 cycles, and 25,103 took
       6.

RV-23  A lone snoop to the set of a due ring     Minor     The specification counts a due ring       Filter bench, which fails a
       access waits for that access, the one               access of the snoop's set as contention   held snoop above 15 cycles
       exception that the specification makes              and derives the bound, at most 10 slots   (worst 10 at seed 1).
       to the bound. The probes answered such              of the ring access and the snoop's own 5
       snoops within 11 cycles (seed 21, phase             cycles, 15 in all (section 16).
       invalidate), but nothing bounds them.
       The assertion a_lone_snoop exempts a
       held snoop and the filter bench only
       prints its latency, so a fault that held
       it for hundreds of cycles would pass.

RV-24  The specification credits the update      Minor     None in the design, since the share       Filter phase storm_updates
       queues' share of one slot in eight,                 holds. The filter bench prints update     (124 at seed 1). Bench run
       under a snoop every cycle that writes               slots per 1,000 cycles and fails phase    snoop_storm, figure update_slo
       nothing with the walk and ring accesses             storm_updates below 120, and the block    ts_per_kslot_updates.
       running, to bench run snoop_storm. That             bench measures the share of both queues.
       run makes no ring access to a filter
       way, 15% of its snoops invalidate, and
       it checks coherent forwards (127 in
       1,000 cycles), not update slots. Probe
       phases with a query every cycle, the
       walk, both queues full and ring accesses
       40 cycles apart gave 124 update slots in
       1,000, and at least 122 in every 1,000
       cycles in which an update was ready.

RV-25  Tried: the alternation of the release     None      None needed.                              Filter phases mixed,
       and allocation queues, and their                                                              storm_updates and walk_room.
       liveness. While both were ready, earned
       slots went 28,119 to releases and 28,120
       to allocations in phase storm_updates
       (seed 1). The longest wait of an
       allocation head was 144 cycles
       (walk_room, which stalls back-invalidate
       completions) and of a release head 53
       cycles. A slot that no earned work,
       snoop, write or ring access needs still
       serves the release queue first, as
       stated.

RV-26  Tried: the owed counts at their largest,  None      None needed for the walk at the ring's    Assertion a_walk_slot, filter
       and whether the walk drops an earned                pace. The counts now stop earning at six  phases storm_updates and
       slot. walk_owed reached 5 in 3 of 96                (RV-35).                                  storm_rings.
       runs (seed 195, storm_updates, edge
       226,655), all with ring accesses a few
       cycles apart, and 4 with accesses 40
       cycles apart, the closest that five-word
       frames and one command on the ring at a
       time allow. update_owed reached 7 only
       in storm_rings, whose accesses follow
       each other at once, and dropped 3 earned
       update slots in 50,013 cycles (seed 1).
       With 40 cycles between accesses it
       stayed at 4 or below in 48 seeds.

RV-27  The specification bounds the owed walk    Minor     The specification derives the figures     Proof run arbiter-proof.
       slots, the ring access's wait and the               and takes the ring access's 14 cycles     Assertion a_ring_wait (14
       slots that a due access holds with                  from a proof run that now lands (make     cycles) in every bench run.
       OWED_WALK, RING_SLOTS and RING_HOLD,                arbiter-proof), with the filter bench's
       which are still placeholders, and cites             largest figures beside them.
       a proof run arbiter_proof that the
       project does not hold. The probes found
       5 owed walk slots, a ring wait of 14
       cycles and a due access holding the slot
       for 9 cycles. The assertion a_ring_wait
       checks 24 slots.

RV-28  Tried: a ring write and the write queue.  None      Assertion a_ring_alone added: a ring      Assertion a_ring_alone in
       A monitor checked every ring grant of               grant finds the write queue empty and no  every bench run.
       the probes: the write queue was empty,              conflict.
       no operation of the row's set stood in
       S1 or S2, and only the addressed way was
       written, with the ring's own word. Phase
       storm_updates (seed 1) alone granted
       25,930 ring writes.

RV-29  Tried: a ring access in the cycle that a  None      None needed.                              Filter phases storm_updates
       walk starts, reads its last set or ends.                                                      and ring_set.
       Phase storm_updates (seed 1) granted 233
       ring accesses in such cycles with no
       fault. A due access to the walk's set
       holds the walk, which earns nothing
       meanwhile, and sets 0 and 255 behave as
       any other.

RV-30  Tried: core reset and ring reset in the   None      None needed. The bench run accepts        Filter phase reset, bench run
       middle of a waiting ring access. Phase              either the old or the new word, so it     ring_resets.
       reset put 346 core resets inside waiting            would not see a taken write lost.
       ring accesses (seed 1), with no port                Checking the new word whenever the
       active during reset and initialization.             crossing had taken the command would.
       A probe of bench run ring_resets applied
       ring_rst_n 2 to 29 ring cycles into a
       filter write, with queries to the
       write's own set. The core completed
       every write that it had taken, 25 of 28
       wrote the new word, 3 frames were lost
       before the core took them, and only the
       answers were dropped.

RV-31  Tried: the snoop queue while the walk,    None      None needed. The requirement bounds only  Bench runs snoop_storm and
       the updates and the ring take slots. In             a snoop without contention, and ready     ring_resets, assertion
       the storm phases a head snoop lost at               falls as the queue fills.                 a_no_overflow in every run.
       most 7 slots in a row and the worst
       snoop was answered after 23 cycles (seed
       196, storm_rings), against 14 in the
       review of release 1.1. Responses stayed
       in order in every run, and a_no_overflow
       held in every block testbench run, also
       in a probe with 50 cycles of held snoops
       at the ports.

RV-32  Section 7 says that a snoop contends      Minor     Section 16 now uses the arbiter's         Filter bench, whose lone
       when another snoop stands in S1 or S2,              definition of section 7.                  snoops follow section 16 and
       and section 16 that it contends when a                                                        fall within the arbiter's.
       snoop waited ahead of it or took a slot
       in the four cycles before. The arbiter
       uses the first, which took 96,088 of
       200,736 snoop slots in storm_updates
       (seed 1) as lone although the queue held
       more snoops.

RV-33  The walk's back-invalidate bound took 84  Minor     The specification derives B + 11 cycles   Filter phase victim_walk, with
       cycles a round of 12 entries, the                   a round, 7,826 for the walk and about     the limit of 7,826 cycles.
       entry's B + 4, and gave 7,224 cycles for            8,200 for the worst-case move (section
       a walk of a filter with every way in the            16).
       old domain. Such a walk took 7,735
       cycles in the stand-alone filter bench,
       because the walk needs four free entries
       for its next set and that set's
       back-invalidates leave up to 7 cycles
       after its read.

RV-34  After a due ring access empties the       Minor     Open. The walk earns only in cycles in    None yet. Bench run
       write queue, a walk owed two slots reads            which it could take a slot, so that its   snoop_storm keeps its ring
       two sets back to back, and with one of              count stays bounded while                 accesses out of the share
       its back-invalidates still busy it meets            back-invalidate room holds it. Ring       window.
       WALK_BI_LIMIT for a cycle, in which it              accesses are rare at the block's ports,
       earns nothing. With ring accesses inside            and the walk's share without them is
       the block bench's share window and                  250.
       random planted lines the walk took 249
       slots in 1,000.

RV-35  With the filter's inputs free apart from  Serious   Fixed in the patch of release 1.2. The    Proof run arbiter-proof
       the rules of its ports, the proof run               walk earns only after initialization,     (counts at most six, six
       found both counts reaching seven and                and neither count earns while it is owed  reached). Assertion
       wrapping: a walk started during the                 six, so no earned slot is dropped. In     a_walk_slot in every bench
       filter's initialization earned while                such traffic the walk or the updates      run.
       initialization took every slot; a walk              then earn fewer slots, which is stated
       whose back-invalidate room came and went            in section 16.
       in step with the slots that it could
       take; and updates behind a walk owed two
       slots and a snoop with no contention
       every four cycles.

RV-36  The updates come after a walk that is     Minor     Open. That traffic is beyond the slot     Proof run arbiter-proof, the
       owed two slots. With a walk behind and a            budget, and the snoops then take every    trace of the update count.
       snoop with no contention every four                 third slot by the snoop bound. The
       cycles, the slots repeat snoop, forced              update queues hold their requests, which
       write, walk, forced write, and the                  are retried or stall at R3, and drain
       updates get no slot until the walk ends.            once the walk ends.
=====  ========================================  ========  ========================================  ==============================

The fix of RV-21 was first tried on a copy of the patched filter. The
figures below, from the review's probes, compare it with the patch before
the fix. The fix also passed the usual filter phases and storm_rings at
seeds 1 to 5, and the twelve runs of the block testbench.

===================================================  ===========  ===========
Measure (review probes)                              Patch        With fix
===================================================  ===========  ===========
Walks finished in 200,000 cycles, victim stream      0            486
Longest walk, victims one in 8.8 cycles, cycles      7,619        6,893
Update slots in 1,000 during the victim stream       188          77
Block walk under a victim stream, R = B = 80         3,136        896
Block walk under a victim stream, R = B = 160        4,672        1,280
===================================================  ===========  ===========

Review of the 1 GHz grade
=========================

The plan of the 1 GHz grade (dap 1 GHz speed grade) was read against the
requirements, the specification of release 1.2 and its own figures, case
by case and cycle by cycle. The slot rules were also written into a small
cycle model and searched over every choice of its inputs for up to 80
cycles. Under release 1.2's rules that model gives the ring wait of 14
cycles that the proof of release 1.2 gives. Bench runs were made on release
1.2's RTL at 1.25 and 1.0 ns and on a draft of the grade. The review found
RV-37 to RV-41, and RV-42 to RV-48 are the cases that held. RV-37 was a
real fault of the plan and is fixed in the grade's patch, RV-40 and RV-41
are fixed in the documents and the grade's filter bench, RV-38 is answered
by a bound restated for the grade, and RV-39 stays open as a fault of the
locked testbench's set-up at 1.0 ns, where it waits for a ring answer that
the walk outruns. RV-49 was found afterwards by the
layout's equivalence run and is fixed in the grade's patch, and RV-50, the
ring bound's proof left open, is closed in the grade's copy of the harness.

=====  ========================================  ========  ========================================  ==============================
Case   Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ==============================
RV-37  A due ring access is granted only with    Major     Fixed in the grade's patch. A due ring    Grade's proof run (make
       the write queue empty and no write in               access keeps the slot while the last      grade-arbiter-proof, ring
       SI, and the plan does not say what the              queued write of its set stands in SI, so  bound proved), and its case on
       slot does when the only queued write                that only a snoop with no contention can  the plan's rule, which fails
       already stands in SI. Taken as written,             take it, and an access whose set has no   at cycle 17 (make
       the slot passes to the later rules. With            queued write is granted even while a      grade-arbiter-proof-case).
       a lone INVALIDATE snoop of another set              write of another set stands in SI. A      Filter bench phases ring_set
       every eight cycles and a stream of                  wait of 13 cycles is refuted, and 14,     and storm_updates, and phase
       releases that each free a line, the                 the filter bench's longest wait, is       ring_round of the grade's
       slots repeat lone snoop, write, release,            proved by k-induction over 20 cycles      filter bench, with lone
       write, write, release, write, release               with the write queue's pointers and the   invalidates eight cycles
       (cycles 9 to 16 of the second trace                 filter's own wait count asserted beside   apart, releases of the
       below, and again from 17 and 25). In the            it (RV-50).                               access's set and due ring
       one cycle of each round in which the                                                          accesses (6,808 cycles at seed
       queue is empty a lone snoop goes first,                                                       1 with a due access behind its
       and in every other cycle a write is                                                           set's write in SI, ring wait
       queued or in SI, so the access is never                                                       13). On the plan's rule that
       granted. A snoop of the access's set                                                          phase breaks the ring wait
       waits behind it as long. Release 1.2                                                          assertion (make
       never meets this state, because its                                                           ring-round-case).
       writes leave the queue at the edge after
       their grant.

RV-38  The grade keeps the ring access bound of  Major     The interface's grade section gives 50    Grade's proof run. Bench run
       48 cycles. Answers are taken at ring_clk            cycles under load: 35 idle, up to 14 of   snoop_storm, figure
       edges, so at 1 GHz an answer time is a              filter wait and the wait for a ring       ring_filter_wait_cycles 45 on
       multiple of 5 cycles and 48 cycles allow            edge. The testbench is locked and keeps   the grade.
       nine ring periods, against twelve at 800            its limit of 48, which the grade's storm
       MHz. Release 1.2's RTL run with a core              meets with 45, and the sign-off goal of
       period of 1.0 ns answers an idle filter-            the grade stays 48 on that figure.
       way access in 35 cycles and reached 45
       in the storm (bench run snoop_storm,
       seeds 1 and 2), against 28 and 36 at
       1.25 ns. With the slot held as asked in
       RV-37 the grade still lets an access
       wait 15 cycles. The access to set X
       arrives at cycle 0 behind a lone
       INVALIDATE of set X, and releases of
       other sets take cycles 1 to 3. A lone
       snoop takes the fourth write place at
       cycle 4, forced writes follow at 5 and 6
       with the load at 5, and the due access
       empties the queue at 7, 9, 10 and 12.
       Lone snoops take cycles 8 and 14, cycles
       11 and 13 are held, and the access is
       granted at cycle 15. The same cycle
       model gives the 14 cycles proved for
       release 1.2 under its rules. An idle
       answer of 35 cycles plus 15 of wait is
       answered at 50 cycles or later, and the
       proof target's starting bound of 14
       cycles is refuted by this trace.

RV-39  The plan runs release 1.2's testbench     Major     Open, a listed miss of the grade. The     Bench run snoop_storm at 1.0
       unchanged at 1.0 ns and lets the grade              test starts the move with a register      and 1.25 ns on release 1.2 and
       only add checks. Bench run snoop_storm              write over the ring and watches for the   on the grade. make grade-storm
       fails at 1.0 ns on release 1.2's own RTL            walk's first back-invalidate only after   (the copy, seeds 1 to 3) and
       with "the allocation queue was not full             the write's answer, about 80 ns from its  make grade-storm-case (the
       before the window" (seeds 1 and 2) and              first word. The walk's first              copy fails on release 1.1's
       passes at 1.25 ns, so the failure comes             back-invalidate leaves about 73 core      RTL).
       from the bench's set-up and not from the            cycles after that word, so at 1.0 ns it
       grade. The other ten runs pass at 1.0 ns            comes first, the 16 allocations are
       on release 1.2. On a draft of the                   queued nine cycles late behind two more
       grade's RTL the same run also reads 122             releases, and the last of them is
       update slots in 1,000, which cannot be              forwarded 100 cycles after the first
       judged while the window's precondition              back-invalidate (101 on release 1.2's
       fails. No added check can make that run             RTL), where the window allows 96. At
       pass.                                               1.25 ns the answer comes first (82
                                                           cycles). A copy of the testbench with
                                                           the write beside the watch, one hunk,
                                                           passes at 1.0 ns with walk 250 and 250,
                                                           updates 125 and ring wait 45. The locked
                                                           bench was not changed.

RV-40  The two documents count the write load    Minor     Fixed. The grade document now uses the    Assertion a_write_room at
       differently. The grade document counts              specification's count, in which a write   depth 5. Grade's proof run,
       every queued write, the one in SI                   in SI is counted free.                    lone snoop.
       included, and the specification's grade
       section subtracts a write in SI. The
       grade document's sentence that the
       forced write after a load of 5 brings it
       back to 4 holds only for the
       specification's count. With the grade
       document's count, a lone snoop taking
       the fourth place at cycle 4 leaves the
       load at 5 in cycles 5 and 6, two forced
       writes follow, and the load is 4 at
       cycle 7. Both counts keep the lone
       snoop's slot and the five places (RV-42,
       RV-44).

RV-41  The plan holds every tracker entry one    Minor     Fixed. The grade document restates the    Filter phase victim_walk with
       cycle longer but leaves section 16 as it            figures (Derived figures), and the        the limit of 7,912 (longest
       is. A back-invalidate entry is held B +             grade's patch of the filter bench sets    7,004 at seed 1). Bench run
       5 cycles (R5), and a walk read's back-              the walk limit to 86 rounds of 92         move.
       invalidates leave up to 8 cycles after              cycles, 7,912.
       its grant (SI), so a round of the walk's
       back-invalidate bound takes B + 13
       cycles, 93 at B = 80. The walk then
       takes 86 x 93 = 7,998 cycles, not 7,826,
       and the worst move about 8,370 cycles.
       The tracker drain of a move is R + 4
       (84), and the sixteen entries carry one
       back-invalidate in 5.3 cycles. The
       filter bench's walk limit of 7,826 was
       derived from B + 11. On a draft of the
       grade's filter, phase victim_walk took
       6,988 cycles at seed 1, against 6,830
       for release 1.2.

RV-42  Tried: the bound of a lone snoop through  None      None needed.                              Assertion a_lone_snoop with no
       the capture register, SI and the port                                                         lost slot. Bench run
       stages. A snoop sampled at edge 0 is                                                          snoop_latency.
       offered from the capture register with
       the queue empty, enters SI at 1, is read
       at 2 and decided at 4, and the home
       agent samples its answer at 6. A cycle
       model of the plan's slot rules (snoops
       of any kind, other reads, ring accesses,
       corrections and writes, searched over
       every choice for 36 cycles, both load
       counts) found no lone snoop that loses a
       slot and no forced write without a write
       to issue. A snoop that arrives while the
       queue holds others reaches the head
       behind a snoop in SI, so it contends,
       and answers stay in order. Phase
       victim_walk on the draft answered 8,079
       lone snoops within 6 cycles.

RV-43  Tried: a snoop read granted at cycle c    None      None needed.                              Filter bench, phases
       meeting a write of its set one stage                                                          invalidate and ring_set.
       further back. A write in SI at c is                                                           Protocol model pipeline with
       written at edge c + 1, before the read                                                        SI added.
       at c + 2. An op ahead in S1 or S2 at c
       pushes its write by edge c + 3, and the
       read takes it from the queue in S1 or
       from the last-write copy in S2. A queued
       write is taken in S1. A write granted at
       c + 1 is written after the read but is
       still queued at the read's S1 cycle, so
       it is bypassed. A ring access waits for
       SI as for S1 and S2, so it needs no
       bypass.

RV-44  Tried: the five write places under the    None      None needed.                              Assertions a_write_room and
       worst mix of writing snoops, updates,                                                         a_push_room.
       walk reads, corrections and forced
       writes, with either load count. The
       cycle model never pushed a sixth write.
       A correction is pushed only while the
       queue and the reads in SI and S1 leave
       three places, so the load stays at 4 or
       below after it.

RV-45  Tried: the back-invalidate reservations   None      None needed.                              Filter phases walk_room and
       with a walk read or an allocation in SI.                                                      victim_walk.
       The reservation runs through SI, S1 and
       S2 and then the allocations of the last
       edge, with no gap, because the tracker's
       counts trail the S3 edge by one. Two
       walk reads in flight reserve 8 entries,
       and a third is granted only while the
       walk holds none (0 + 8 + 4 = 12).
       Allocations keep to the 4 entries that
       the walk leaves.

RV-46  Tried: the fabric port stage with         None      None needed.                              Bench run workload (1,000
       credits and entries. An entry allocated                                                       lookups in 1,000 cycles).
       at edge e reaches R5 at e + 1, is
       sampled at e + 2 and completed at e + 2
       + R, clears at e + 3 + R and is taken
       again at e + 4 + R, so full rate needs R
       + 4 entries, 84 at R = 80, as
       REQ_ENTRIES = 86 gives. A credit spent
       at e comes back to the counter at e + 3
       + L and is spent again at e + 4 + L, so
       the pool is L + 4, 12 for the workload,
       within its 32. IDs 0 to 85 stay below
       112. The port budgets leave 150 ps to
       the snoop ports and 123 ps short on
       snp_rsp_valid, as stated.

RV-47  Tried: each reset in mid-traffic. A       None      None needed.                              Bench runs resets (two seeds,
       request in R4 or R5 at a core reset is                                                        one from a random start) and
       dropped with the core, and R5's valid                                                         ring_resets.
       bit falls at the first edge at which the
       reset is seen, as R4 did. A snoop in the
       capture register at that edge is
       dropped, because the queue's count and
       both ready registers are cleared and
       ready stays low through the 256 cycles
       of initialization. The first snoop after
       them answers at edge 6. A ring reset
       alone leaves an access in SI to complete
       with its answer dropped. The reset
       length is 3 + 15 + 15 + 5 = 38 ns within
       40 ns, and 22 ns for the ring reset
       alone.

RV-48  Tried: the owed counts with the grant     None      None needed for the counts.               Assertion a_walk_slot. Grade's
       registered one cycle earlier. The counts                                                      proof run (walk and update
       stop earning at six, so they cannot pass                                                      counts). make grade-storm.
       six or drop a slot, whatever the stage.
       Release 1.2's RTL at 1.0 ns gave 250
       walk slots and 125 update slots in 1,000
       in bench run snoop_storm. The grade's
       copy of that run with the move's write
       beside the watch (RV-39) gives 250 and
       125 on the grade's RTL at 1.0 ns.

RV-49  The layout's equivalence run of the       Major     Fixed in the grade's patch. The entry     Synthesis of the write queue
       grade's placed netlist against the                  arrays and set_hit have eight places,     alone, with no warning of an
       grade's RTL ended INCONCLUSIVE, with no             and places 5 to 7 read as entry 4, so     index past the end and its
       relation found between the registers.               every index has a defined value. Reads    equivalence with the RTL
       Synthesis warned that the write queue's             at legal indexes are unchanged, and the   proved. Assertion
       head reads (entry_set to                            filter bench gives the same figures at    a_index_range in every bench
       entry_free_index) and its lookup's read             seed 1 as before. Assertion               run. The layout's equivalence
       of set_hit can pass the end of the five             a_index_range checks that head and tail   run of the whole grade has not
       entries, because a 3-bit index can also             stay below 5. No other read in the        been repeated.
       name 5 to 7. The RTL reads x there and              grade's changed RTL can leave its array:
       the netlist any value, so the reference             the snoop queue has four entries and a
       left the head outputs of the queue open.            2-bit index, and the tracker selects its
                                                           entries by match vectors.

RV-50  The ring wait bound of 14 cycles on the   Minor     Fixed in the grade's copy of the          make grade-arbiter-proof: ring
       grade's filter, the interface's answer              harness. The ring property asserts, with  wait 14 proved in 31 s, 13
       bound of 50 cycles rests on it, was                 the bound, that the write queue's head    refuted at cycle 16, the owed
       neither proved nor refuted: the prover's            is below 5, its tail is the head plus     counts and the lone snoop
       engines gave no answer within 9,000 s,              the count modulo 5, the write load is 5   proved as before. make
       while the bound alone fails induction at            at most, and the filter's own ring wait   grade-arbiter-proof-case: on
       depths up to 30. The counterexamples                count is at least the harness's count up  the plan's rule the bound
       to induction start from states that no              to 4, the count at which the access is    fails at cycle 17.
       reset reaches, with the write queue's               due. Each term holds in every state
       tail out of step with its head and                  after reset and is proved with the
       count.                                              bound. The proof script gained
                                                           k-induction, which proves the property
                                                           over 20 cycles (11 is the least depth
                                                           that proves it).
RV-51  A QUERY snoop every cycle, one RDS        Major     Fixed in release 1.3 and in the grade.    write_wait_tb (sign-off extra
       forwarded and completed, then a move:               A queued write that has waited four       bench of dap_eco3 and dap_1g):
       the walk never starts and a second RDS              slots is due and takes the next slot      the walk starts and the second
       of the line is rejected RETRY for as                that no snoop without contention needs    RDS is forwarded, fails on
       long as the snoops last. A queued write             (rule c), so the head of the queue        release 1.2 (make
       got a slot only when the queue was full             waits at most five slots and a write is   write-wait-case). Proof runs:
       or at rule h, after every waiting snoop,            performed within 24 slots (30 in the      write wait 5 proved, 4
       and snoops that write nothing never fill            grade). Three new registers.              refuted, in releases 1.3 and
       it. The allocation's entry stays live                                                         2.0; fails on release 1.2 and
       until its write, and the walk's wait,                                                         on the grade without its due
       the line match at R2, the snoops'                                                             write (make
       conflict flag and the update place wait                                                       eco3-arbiter-proof-case,
       with it. Releases 1.2 and 2.0.                                                                grade-write-proof-case).
=====  ========================================  ========  ========================================  ==============================

Worked traces
-------------

The traces below come from the cycle model with the grade document's load
count. Cycle numbers count from the ring access's arrival, and each line
gives the slot granted in that cycle. X is the access's set, and every
other op is of another set. Every snoop and release in them writes.

The first trace is the wait of 15 cycles of RV-38, with the slot held
while the last queued write stands in SI.

=====  ====  ============================================================
Cycle  Load  Slot
=====  ====  ============================================================
0      0     Lone INVALIDATE of set X (the access is not yet due)
1      1     Release (the snoop of set X stands in SI)
2      2     Release
3      3     Release
4      4     Lone snoop takes the fourth place (the access is due)
5      5     Forced write of set X
6      5     Forced write
7      4     Forced write (no lone snoop waits)
8      3     Lone snoop
9      3     Write, due access
10     3     Write, due access
11     2     Held, the only queued write stands in SI
12     1     Write, due access
13     1     Held, the only queued write stands in SI
14     0     Lone snoop, queue empty
15     1     Ring access granted
=====  ====  ============================================================

The second trace is the round of RV-37, which repeats every eight cycles
when the slot passes to the later rules instead.

=====  ====  ============================================================
Cycle  Load  Slot
=====  ====  ============================================================
9      2     Lone snoop, queue empty
10     3     Write, due access
11     3     Release, the only queued write stands in SI
12     3     Write, due access
13     3     Write, due access
14     2     Release, the only queued write stands in SI
15     2     Write, due access
16     2     Release, the only queued write stands in SI
17     2     Lone snoop, queue empty, and the round starts again
=====  ====  ============================================================

Checks changed for the 1 GHz grade
==================================

The grade's filter adds the issue stage SI (dap 1 GHz speed grade,
section 4), which moves some cycle counts that the filter bench, the
arbiter's harness and the filter's own assertions check. The grade runs
patched copies of the bench and the harness and keeps every check. The
table names each check that changes and why. The checks of release 1.2
run unchanged on the sources of release 1.2.

=========================  =====================================  =====================================  ========================================
Check                      Release 1.2                            Grade                                  Reason
=========================  =====================================  =====================================  ========================================
Filter bench, ring answer  Answer one edge after the taken        Answer two edges after the taken       The access reaches the macros one edge
                           pulse                                  pulse                                  later, through SI.
Filter bench, HELD_LIMIT   15 cycles (10 slots held, then 5)      16 cycles (10 slots held, then 6)      The ring access's wait stays 14 cycles,
                                                                                                         10 after it is due, and the snoop's own
                                                                                                         answer takes 6.
Filter bench, lone         Answered within 6 cycles, one slot     Answered within 6 cycles, no slot      The limit stays. The grade's usual
snoop latency              may be lost                            lost                                   answer takes 6, so a lost slot fails.
Harness, lone property     A new snoop with no snoop in S1 or S2  A snoop with no snoop in SI, S1 or S2  Stronger: the grade's bound leaves no
                           loses at most one slot                 takes the slot at once                 slot to lose, and SI holds a snoop too.
Harness, ring property     The ring access waits at most BOUND    The same, asserted together with the   The bound alone is not inductive on the
                           cycles                                 write queue's head below 5, its tail   grade's filter. Each added term holds in
                                                                  at head plus count, a write load of 5  every state after reset and is proved
                                                                  at most, and the filter's own wait     with the bound, so the property only
                                                                  count at least the harness's up to 4   grows.
Proof run, ring bound      14 proved, 13 refuted                  14 proved by k-induction over 20       The prover's engines gave no answer on
                                                                  cycles, 13 refuted                     the grade's filter within 9,000 s.
a_lone_snoop (filter)      A lone snoop loses one slot at most    A lone snoop is granted at once        As the harness's lone property.
a_ring_alone (filter)      Queue empty at a ring grant            Queue empty but for the write in SI    The write in SI reaches the macros at
                                                                                                         the edge before the ring access.
a_write_pending (filter)   A write grant finds a queued write     A write grant finds a queued write     The write in SI is no longer offered.
                                                                  that is not in SI
=========================  =====================================  =====================================  ========================================
