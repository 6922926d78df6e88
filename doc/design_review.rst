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
found R2-1 to R2-6. Every finding below held for the plan and is fixed in
the specification, except DR-18, which needed no change. The last column
names the run of the testbench, the protocol models or the flow that covers
the case. Results are recorded in runs/ as each run is made.

=====  ========================================  ========  ========================================  ==============================
Case   Failing case                              Severity  Fix, or reason for none                   Covered by
=====  ========================================  ========  ========================================  ==============================
DR-1   Lines in S were never freed, so in the    Serious   A saturating sharer count lets the last   Run workload, with victims
       workload the filter filled after about              EVC free an S line. Back-invalidate       counted. Bench run filter
       8,000 cycles and nearly every RDS then              entries rose to 16, and the workload mix  overfills one set.
       needed a victim. Four back-invalidate               keeps about a quarter of the ways
       entries cut the rate to about half.                 resident.

DR-2   A WB that answers a back-invalidate       Serious   RD, WR, EVC and WB never wait on a        Protocol model. Bench run
       waited on that entry at R3, so neither              match, WB and EVC pass the hold, and by   conflicts (dirty victim),
       finished and the pipeline stopped. In a             rule F3 a back-invalidate completes only  bench run move (move that
       move the device's WB sat in the hold                after the WB is accepted.                 flushes a dirty line).
       buffer while the walk waited for it.

DR-3   The round trip was counted inside the     Serious   The round trip is counted at the ports,   Run workload, with completions
       tracker, so each entry was held 2 to 3              and the tracker has TRACKER_ENTRIES + 3   TRACKER_ENTRIES cycles after
       cycles past the fabric's 64, giving 955             request entries.                          sampling.
       to 985 lookups per 1,000 cycles.

DR-4   A moving device filled the hold buffer    Serious   Requests beyond the hold buffer are       Bench run move, under the
       in a few hundred cycles, and its next               rejected RETRY and counted, the walk      workload, measuring the other
       request blocked the in-order ingress of             holds at most 12 back-invalidate          devices' rate and the retries.
       all 16 domains for the whole walk.                  entries, and the move's length is
                                                           derived.

DR-5   Device a held X in S, device b of the     Serious   Rules F1 and F2, updates applied at       Protocol model with two
       same domain sent RDO X, and the entry               completion, and a sharer count that       devices of one domain. Bench
       became E without a being invalidated.               frees a line only at its last holder.     run conflicts (RDS a, RDO b,
       After b's WB a snoop answered MISS while                                                      snoop).
       a still held X.

DR-6   When R3 stalled, the table macros read    Serious   The selected domain and masks are kept    Bench run stalls, 1 to 3
       the next row, and the request in R2                 in a stall copy while R3 stalls.          cycles, neighbours in other
       resumed with another requester's domain                                                       domains and granules.
       and masks.

DR-7   A ring reset cleared the staging          Serious   The core copies the command and its data  Bench run ring_reset, a reset
       register that still supplied a crossed              when it accepts them, and the ring's      in each cycle of a table
       table write, so a whole row was written             staging and data registers have no        write, row read back.
       with zeros.                                         reset.

DR-8   Uncorrectable ways had no defined         Serious   Single errors are written back. An        Bench run errors, injected
       behaviour. A walk that skipped one left             uncorrectable way is never free or a      single and double errors and a
       an old-domain line, taking one as free              victim, its set answers UNCORRECTABLE, a  move that meets a double
       forgot a held line, and unscrubbed                  move that meets one stops with error,     error.
       single errors could become double.                  and the ring can rewrite it. Error
                                                           injection serves test.

DR-9   With RDO L, another request and RDO L     Serious   The line is registered at the tracker at  Pipeline model. Bench run
       back to back, the second RDO was matched            the R2 edge and matched there, and R3     conflicts, the same sequence.
       before the first was allocated, and the             compares with the request one ahead.
       one-ahead compare saw only the middle
       request.

DR-10  A lone snoop to a set with a pending      Serious   A read takes the pending word by bypass.  Run snoop_latency, with snoops
       write waited for the write and was                                                            to sets with pending updates.
       answered at edge 8.

DR-11  With a snoop every cycle and strict       Serious   The walk earns one slot in four and the   Bench run snoop_storm, with
       priority, updates and the walk never got            update queues one in eight, each taken    caching traffic and a move.
       a slot, entries never retired and every             from a snoop after four slots of
       snoop answered conflict.                            waiting.

DR-12  Same-line RD and WR pairs stalled every   Minor     Only RDS and RDO are checked against      Bench run conflicts, four WR
       domain.                                             matches.                                  to one line at full rate. Not
                                                                                                     yet tested.

DR-13  A ring write to the moving device's row   Minor     The read-modify-write is atomic, and      Bench run move. Not yet
       could be lost in the move's read-modify-            ring writes to that row are answered      tested.
       write.                                              BUSY.

DR-14  Credits granted while the resets were     Minor     The fabric grants no credit until 4       Bench run core_reset, credits
       skewed could be lost.                               cycles after rst_n rises (rule F4).       counted. Not yet tested.

DR-15  Ring commands were dropped while the      Minor     The ring node answers them CORE_RESET.    Bench run core_reset. Not yet
       core was in reset.                                                                            tested.

DR-16  An eviction's back-invalidate could       Minor     A line enters the filter only when its    Protocol model. Not yet run.
       overtake the victim line's own read                 completion arrives.
       data.

DR-17  A move to the device's own domain         Minor     Such a move is done at once and walks     Bench run move. Not yet
       flushed the whole domain.                           nothing.                                  tested.

DR-18  Setting TRACKER_ENTRIES from the cell     Minor     None. The parameter stays within 48 to    Record of the first synthesis
       count looked like logic added to reach a            80, and each entry lengthens the round    run. Not yet made.
       size.                                               trip covered at full rate.

DR-19  M6 and M8 both run east-west, so no via   Minor     M7 straps join them, with cut pitches     Sign-off grid and static IR
       joined them.                                        that the rules accept.                    checks. Not yet run.

DR-20  SLVT was kept out only by don't-use       Minor     The library set holds RVT and LVT views   Vt report on every netlist and
       lists, which the platform overwrites.               only.                                     the routed DEF. Not yet run.

DR-21  One ICGx1 cannot drive a 45-flop tracker  Minor     About 8 flops per gate, or a stronger     Clock-slew script and sign-off
       entry within the clock-slew limit.                  gate with a buffered subtree.             clock checks. Not yet run.

DR-22  The core-size arithmetic was wrong,       Minor     The core is sized from the synthesized    Floorplan check in CI. Not yet
       although the outline held.                          area with scan flops, and the routed      run.
                                                           utilization is stated.

R2-1   An RDS waiting at R3 on a back-           Serious   No request waits on a match at R3. It is  Bench run conflicts, the case
       invalidate blocked the WB that the back-            rejected RETRY. RD, WR, RDS and RDO hold  as given. Bench run rejects, a
       invalidate needed, because the WB could             at most REQ_ENTRIES - 2 entries, so two   tracker full of RDO.
       not pass R3, and every root port hung. A            are kept for WB and EVC.
       tracker full of RDOs that need other
       devices' write-backs hung the same way.

R2-2   Device a's EVC of X completed after       Serious   A WB or EVC that meets an RDS, RDO or     Bench run conflicts. Protocol
       device b's RDO of X and freed the line              back-invalidate of its line in flight,    model.
       that b now owned, so the next snoop                 or its pending allocation update, skips
       answered MISS. A late WB did the same.              its filter update. Rule F3 covers
                                                           invalidating snoops.

R2-3   With a snoop every cycle the update       Serious   An RDS or RDO reserves one of 16          Bench run snoop_storm.
       queue drained one update in eight cycles            allocation places, and an EVC or WB one
       against two coherent completions in                 of 8 release places, when it is
       eight, and nothing held back                        forwarded, or it is rejected RETRY. The
       completions, so an update was lost after            release queue drains past stalled
       about 512 cycles.                                   allocations.

R2-4   A WB of the moving device was accepted    Serious   Before the rewrite the move waits for     Bench run move.
       at the root port and stalled before R3,             every back-invalidate of the old domain,
       its back-invalidate completed, and the              then until the pipeline holds no request
       entry was rewritten first. The WB was               of the device.
       then judged in the new domain and
       rejected, losing dirty data. An
       eviction's back-invalidate just before
       the walk did the same.

R2-5   The walk read a set before a queued       Serious   The walk first waits until every          Bench run move, with a snoop
       allocation of the moving device was                 allocation update queued before it has    every cycle.
       written there, so the line was never                been written.
       flushed.

R2-6   Eight sharers of one line saturated the   Serious   A count of 7 is sticky. Such a line is    Bench run filter, eight
       count at 7, seven EVCs brought it to 0,             freed only by an INVALIDATE snoop, a      sharers of one line.
       and the line was freed while the eighth             back-invalidate, a WB or a change to E.
       still held it.
=====  ========================================  ========  ========================================  ==============================
