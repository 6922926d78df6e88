..
   ----------------------------------------------------------------------------
   eco2_function.rst
   Functional ECO of release 1.2 on release 1.1
   ----------------------------------------------------------------------------

==========================================================
Run record: eco2_function, the functional ECO of 1.2
==========================================================

1. Gate-level change
====================

Release 1.2 changes the filter's slot grants and the arbiter's registers.
``make eco2-patch`` synthesizes the RTL of releases 1.1 and 1.2 once more
with the six slot grants of ``eco2/points.txt`` kept as nets, and finds the
routed nets of release 1.1 that carry each old grant, or its complement, by
simulation on the cuts (registers, macros, clock gates and ports). Uniform
values almost never raise the walk's or the ring's grant, so a SAT solver
adds 32 cut values for each grant that drive it high and low in each
reference. The loads of those nets move to the grants' new logic, the ends
that still differ are built from the kept synthesis of 1.2, the ten new
registers are added and the readers of the two dropped ones read a tie cell.
A combinational check with ABC against the synthesis of 1.2 refines the
simulation with its counterexamples until it proves the patch equal at
every end, here at the third attempt.

The table gives the change of the final patch.

=====================================  ========
Item                                   Count
=====================================  ========
Points (slot grants)                   6
Routed nets redriven at the points     10
Ends still differing after the points  115
Ends of new registers                  10
Gates of the changed logic (new        1,460
synthesis, behind those ends)
Cells added                            1,405
Registers added                        10
Pins reconnected                       170
Cells removed                          1,634
=====================================  ========

The change is as large as the logic that changes, not smaller than that of
release 1.1 (1,443 added, 1,590 removed), and the reason is the data side of
the slot. The synthesis of release 1.0 built the slot's line, set and way
enables (``s1_line``, ``s1_domain``, ``s1_index``, ``s1_opcode``,
``s1_valid``, the four ways' ``addr_in`` and ``ce_in``) and the queues'
issue pointers and unissued bits from the arbiter's own terms, merged with
each queue's read multiplexer, rather than from the grant nets. No routed
net carries a queue head, so those 115 ends are rebuilt with their queue
reads (the 32 bits of ``s1_line`` alone took 777 gates, most of them
OAI22). The equivalence check forced nothing beyond that.

Two trials did not hold. Points at each queue's per-place select (the grant
with one value of the issue pointer), which the release netlist does hold as
nets, matched wrong nets by simulation and left the slot's line rebuilt
anyway. Ends built from the normal synthesis instead of the kept one shared
anonymous net names with the kept synthesis, and the patched netlist failed
186 ends in simulation, until names were tagged by their source.

2. Layout
=========

``flow/eco2_function.tcl`` opens the routed database of release 1.1,
removes the fill, applies the patch with every release cell locked, and
makes each new register the scan twin of its flop. A new register takes the
clock leaf of the nearest release register that the RTL clocks alike and
follows it in its scan chain, through the hold buffers of that path, so the
shift path stays on one leaf. The two removed registers leave their chains
joined around them, at places found before the patch moved their loads
(one chain passed through an inverter of release 1.1's patch).

The table gives where each new register went. Every one is clocked from
the same root as its neighbours (clk without a gate, as the RTL gives it).

=================================  ======================  ===================================
Register                           Clock leaf              Scan chain, after
=================================  ======================  ===================================
``ring_wait[0]`` to ``[2]``        clknet_leaf_157_clk     ``victim_pointer[1]``
``update_owed[0]``, ``[1]``        clknet_leaf_152_clk     ``s1_kind[0]``, ``s2_may_write``
``update_owed[2]``                 clknet_leaf_205_clk     ``u_write_queue.count[0]``
``update_turn``                    clknet_leaf_205_clk     ``u_write_queue.tail[1]``
``walk_owed[0]``                   clknet_leaf_205_clk     ``bi_last_valid[2]``
``walk_owed[1]``, ``[2]``          clknet_leaf_152_clk     ``s2_may_write``, ``s1_kind[0]``
=================================  ======================  ===================================

The removed ``update_token`` and ``walk_token`` leave chains that now go
from their inputs straight to ``u_tracker.r2_line_q[4]`` and
``u_lookup.r3_hdr_q[13]``. The own scan check shifted all nine chains of
the final netlist (1,415, 1,422, 1,414, 1,411, 1,420, 1,411, 1,420 and
1,406 flops on clk, 212 on ring_clk).

The new logic is repaired on placement and global-route estimates with the
release's cells held, and the registers that start a path still failing
take their LVT twins. After detailed routing, the cells of paths within
15 ps of failing on extracted wires take their LVT twins too, which needs
no new wire. The release's own timing ECO and finish stages then run
unchanged.

The table gives the stages of the final layout.

=====================  ======================================================
Stage                  Figures
=====================  ======================================================
Functional ECO stage   1,405 cells and 10 registers added, 1,734 removed,
                       1,139 repair cells, 147 cells resized (the S2 clock
                       gate and LVT twins), no release cell moved, 5,040
                       nets rerouted, 0 routing markers, -125.0 ps on global
                       routes before the LVT twins
Timing ECO stage       5 hold buffers, 23 cells resized, 8 moved, 79 nets
                       rerouted
Sign-off               setup +25.7 ps (SS), hold +5.8 ps (FF), wire length
                       592,255 um (4.4% over release 1.1), 60,463 placed
                       cells
=====================  ======================================================

3. Trials of the layout
=======================

The table lists the layout trials, each a full run of ``make
eco2-final``, with the worst setup and clock-path slew at SS on extracted
wires. All but the last two ran before the copies' enables were rebuilt, and
the one of them that went through sign-off failed its equivalence check.

==================================================  =========  ========================
Trial                                               Setup      Clock slew
==================================================  =========  ========================
Repair of the new logic only                        -2.4 ps    63.5 ps
S2 clock gate one size up, registers that start     -0.4 ps    under 60 ps
failing paths in LVT
Cells of failing paths in LVT before detailed       stopped    69 routing markers
routing
Cells of paths within 15 ps of failing in LVT       +5.5 ps    60.1 ps, then 30 nets
after detailed routing, their nets not routed                  without parasitics at
again                                                          sign-off
S2 clock gate two sizes up                          stopped    66 routing faults
Nets of the LVT cells routed again, enables of the  +25.7 ps   62.7 ps
gate's copies rebuilt (final, sign-off)
The same, registers kept off the LVT swap after     +4.8 ps    61.6 ps, 8 pins
routing
==================================================  =========  ========================

Setup is the flow's own extraction at SS after the timing ECO stage, and
sign-off's for the final trial.

The S2 clock gate (``u_snoop_filter.u_cg_s2``) drives the leaf buffers of
the registers of stage S2. In release 1.1 its leaf inputs read 57.4 ps at
SS. The ECO's wires run beside that net in the filter's corner, and their
coupling raised the slew at the leaf inputs past the limit of 60 ps.

4. Not checked
==============

The trials were judged by the flow's own extraction and the project's own
checks, and only the final one by the sign-off command. The clock-path
slew stays over the limit at SS (62.7 ps at a trunk buffer and 61.1 ps at a
copy of the S2 gate), so the own check fails and the item stands in
``signoff/pending``. The sign-off command's clock check, which reads
register pins, passed at 32.0 ps. The walk's share
and the ring's wait on the final netlist rest on the equivalence with the
synthesis of 1.2, whose RTL the benches ran.
