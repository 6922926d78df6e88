..
   ----------------------------------------------------------------------------
   walk_share.rst
   The walk's share of filter slots, release 1.1
   ----------------------------------------------------------------------------

==================================================
Run record: walk_share, filter slots of the walk
==================================================

1. Cause
========

The flush walk earns one filter slot in four. In release 1.0 an earned slot
may take a snoop's slot only after it has waited four slots, and the walk's
age stopped at four while no second slot was earned. Under a snoop every
cycle the walk therefore took one slot in eight, and a walk of 256 sets
lasted 2,048 cycles. The requirement is one slot in four.

Release 1.1 applies ``eco/rtl.patch`` to a copy of the RTL. The walk's age
runs on to seven while its slot waits, an age of four or more stands for a
second earned slot, and a grant at such an age leaves the second slot due.
The same patch starts the assertion enables (``checks_on``) low, because a
random start with some simulator seeds turned them on before the first
reset.

2. Measurement
==============

The snoop_storm run of the testbench opens with a move of device 100 (bus
21h, domain 7 to 3) right after bring-up. The filter then holds no line, so
the walk reads every set and writes nothing, and MOVE_STATUS must end with
256 sets and no back-invalidate. A QUERY is offered at the snoop port every
cycle and no request runs, so every filter slot goes to either a snoop or
the walk. A walk slot shows at the port as a cycle in which the full snoop
queue refuses the snoop offered.

Two MOVE_STATUS polls bound the window. Both must read phase 4 with at
least 16 sets walked and 16 left, so the window lies inside the walk
whatever the few cycles between a poll's frame and the core's sample. The
window then runs from the first to the last refused snoop between the two
polls. It holds whole periods of the slot arbiter, so a steady share reads
the same whatever the window's ends, and the figure is the refused snoops
in it per 1,000 cycles. The bench fails a port cycle without a snoop inside
the window, and a count of refused snoops that differs by more than 4 from
the sets walked between the polls. It prints one line
``FIGURE walk_slots_per_kslot N`` and fails below 250.

3. Runs
=======

The commands below were run in the worktree, in this order. The scratch
benches were built by Verilator under build/ with the options of the first
sign-off run's ``build.log.cmd``, from rtl/ with tb/ as released, from rtl/
with the patched testbench, and from build/eco/src/rtl with the patched
testbench.

::

    make eco-sources
    signoff run signoff/dap_eco.toml --only bench -j 4 --out build/signoff_base_bench
    bench +verilator+seed+1 +test=NAME +period_ns=1.25
    bench +verilator+seed+N +test=resets +seed=2 +verilator+rand+reset+2 +period_ns=1.25
    bench +verilator+seed+1 +test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+3 +period_ns=1.25
    make eco-sources
    signoff run signoff/dap_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_eco_rtl

The first sign-off run came before ``eco/tb.patch`` existed, so it ran the
testbench of release 1.0 on the patched RTL. Each test (NAME) was run on
the scratch bench of rtl/ with the patched testbench, snoop_storm on every
scratch bench, and the random-start run with N from 1 to 24 on both RTLs.
On the patched RTL the other runs come from the last sign-off run.

4. Results
==========

The table compares the released RTL with the patched RTL. The row marked
1.0 bench comes from the testbench as released, the others from the
patched testbench.

==================================================  ====================  ====================
Figure                                              Released RTL          Patched RTL
==================================================  ====================  ====================
Walk slots per 1,000 slots                          125                   250
Snoops refused and sets walked between the polls    216 and 216           208 and 208
Window                                              1,720 cycles          828 cycles
Walk of device 100, by its polls                    2,048 cycles,         1,024 cycles,
                                                    8.0 cycles a set      4.0 cycles a set
snoop_storm                                         FAIL                  PASS
Ten other runs, without random start                PASS                  PASS
Storm move of device 9 (1.0 bench)                  2,464 cycles,         1,312 cycles,
                                                    9.4 cycles a set      4.9 cycles a set
==================================================  ====================  ====================

The released RTL stops the run at the measurement::

    walk share: 216 sets walked between polls at 1748 and 3476, 216 snoops refused, 215 walk slots in cycles 1750 to 3470
    FIGURE walk_slots_per_kslot 125
    CHECK FAILED at 4901.875 ns, cycle 3921: the walk took 125 slots per 1,000 under a snoop every cycle, not one in four
    BENCH FAIL

The patched RTL passes, and the rest of the run follows as before::

    walk share: 208 sets walked between polls at 1684 and 2516, 208 snoops refused, 207 walk slots in cycles 1685 to 2513
    FIGURE walk_slots_per_kslot 250
    storm: 126 coherent requests forwarded per kcycle, 5743 retries, 6037 snoops answered, move of 1312 cycles
    BENCH PASS

Writes go ahead of earned slots when the write queue is full, and in the
storm move the invalidating snoops and the updates write, so that walk is
not held to four cycles a set.

5. Random start
===============

The random-start run ``+test=resets +seed=2 +verilator+rand+reset+2``
was run with each simulator seed from 1 to 24, given first on the command
line as sign-off gives its own. The table names the first failing
assertion. Every failure was reported at time 1000 (1 ns), long before
the first reset ends.

====  ==================================  ============
Seed  Released RTL                        Patched RTL
====  ==================================  ============
1     pass                                pass
2     pass                                pass
3     fail, dap_reassign.sv:349           pass
4     fail, dap_snoop_filter.sv:1286      pass
5     fail, dap_tracker.sv:636            pass
6     fail, dap_tracker.sv:636            pass
7     pass                                pass
8     pass                                pass
9     pass                                pass
10    pass                                pass
11    pass                                pass
12    pass                                pass
13    pass                                pass
14    pass                                pass
15    pass                                pass
16    pass                                pass
17    fail, dap_tracker.sv:636            pass
18    fail, dap_egress.sv:154             pass
19    pass                                pass
20    pass                                pass
21    pass                                pass
22    pass                                pass
23    fail, dap_ingress.sv:259            pass
24    fail, dap_reassign.sv:349           pass
====  ==================================  ============

The design description of release 1.1 runs this test with
``+verilator+seed+3`` after its other arguments. On the released RTL the
command ``+verilator+seed+1 +test=resets +seed=2 +verilator+rand+reset+2
+verilator+seed+3`` printed a log identical to that of seed 3 alone, apart
from the wall time, and with the two seeds swapped it passed like seed 1.
The later seed therefore wins over the one that sign-off puts first. On the
patched RTL both orders pass.

6. Sign-off
===========

The sign-off run on the patched RTL gave the lines below::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 166 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 335 s
    SIGNOFF PARTIAL dap_eco (not signed off): 5 passed; not run: gatesim, size, ...

It read bench_walk_slots_per_kslot = 250, lines 99.5%, branches 99.0%,
mutants 29 of 30 and 20 of 20 in control, and 8.9 s of simulation for the
twelve runs together. The one survivor is the filter's release-slot
constant (``dap_snoop_filter.sv:654`` in the patched copy), the survivor of
release 1.0 moved by the patch's lines, whose every reader is gated by an
update slot.

The patch was then extended by the contention rule and the kept update slot
(design review, RV-9 and RV-13). The sign-off run of release 1.1 on that
patch, in the working build of commit 3c83bbc, read
bench_walk_slots_per_kslot = 250 again, and its gate-level simulation,
which appends its own ``+verilator+seed+N`` after the run's arguments, ran
its three random starts as before. The survivor was later proved
equivalent (run record mutant_proof).

7. Not checked
==============

The goals check, gate-level simulation, synthesis, layout and timing were
not part of these runs (run record eco_function has them). The walk's
share was measured only with QUERY snoops and an empty filter. The
move lengths that the specification derives for a snoop every cycle with
lines to flush were not measured, apart from the storm move above. The
seed table was run on the scratch benches, and only seed 3 through the
sign-off command.
