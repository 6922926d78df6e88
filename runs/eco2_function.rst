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
15 ps of failing take their LVT twins too, and their nets are routed again.
Those paths are picked on the global-route estimates: the stage extracts
the routed wires there but does not read them back into the timer, which
this record found only at commit f98c755 (the script's comment had said
extracted wires). Last, the driver of each clock net whose slowest pin
reads over 56 ps on the extracted wires, read back this time, takes its LVT
twin, which keeps its footprint, pins and wires (section 3). The release's
own timing ECO stage then runs twice, the second round on the first one's
output (``flow/eco2_residue.tcl`` runs the unchanged stage script with its
database and reports renamed), and the finish stage reads the second
round's database.

The table gives the stages of the final layout.

=====================  ======================================================
Stage                  Figures
=====================  ======================================================
Functional ECO stage   1,405 cells and 10 registers added, 1,734 removed,
                       1,139 repair cells, 150 cells resized (the S2 clock
                       gate, 146 LVT twins on paths and 3 clock drivers),
                       no release cell moved, 5,040 nets rerouted, 0
                       routing markers, -125.0 ps on global routes before
                       the LVT twins
Timing ECO stage,      4 cells added (hold buffers), 28 resized, 8 moved, 81
first round            nets rerouted, 1,254 more moved by its router;
                       left setup -0.3 ps at one end and one slew pin at
                       346 ps (limit 320) on a net that its router moved
Timing ECO stage,      1 buffer added, 6 cells resized, 20 nets rerouted,
second round           982 more moved by its router; no failing end or pin
                       left, setup +4.5 ps on the flow's own extraction
Sign-off               setup +26.2 ps (SS), hold +6.3 ps (FF), wire length
                       592,016 um (4.3% over release 1.1), 60,463 placed
                       cells
=====================  ======================================================

3. Trials of the layout
=======================

The table lists the layout trials, each a full run of ``make
eco2-final``, with the worst setup and clock-path slew at SS on extracted
wires. All but the last four ran before the copies' enables were rebuilt, and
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
gate's copies rebuilt (commit 3e04eec, sign-off)
The same, registers kept off the LVT swap after     +4.8 ps    61.6 ps, 8 pins
routing
Clock drivers over 56 ps after routing take their   -0.3 ps,   57.1 ps
LVT twins (three)                                   one slew
                                                    pin over
The same, with a second round of the timing ECO     +26.2 ps   57.3 ps
stage (final, sign-off)
==================================================  =========  ========================

Setup is the flow's own extraction at SS after the timing ECO stage, and
sign-off's for the trials marked so. The sixth trial (+25.7 ps) was the
layout of commit 3e04eec, signed off with the clock slew pending, and a
fresh clone of f3b19b7 rebuilt it byte for byte.

The S2 clock gate (``u_snoop_filter.u_cg_s2``) drives the leaf buffers of
the registers of stage S2. In release 1.1 its leaf inputs read 57.4 ps at
SS; after the ECO's routing they read 63.5 ps, which the gate one size up
brought under the limit. The gate then needed a site of its own, so its
clock input net ``clknet_leaf_13_clk``, a BUFx12f that also drives two trunk
buffers and a copy of the gate, was routed again. Read in a session of its
own on the database after the functional stage, that net grew from 93 to
100 um and its wire capacitance from 16.1 to 22.5 fF, and its driver's
output slew rose from 43.4 to 51.4 ps; its far pins
(``clkbuf_6_5__f_clk/A``, ``clone_1_u_snoop_filter_u_cg_s2_u_icg/CLK``)
read 60.0 and 58.4 ps there and 62.7 and 61.1 ps after the timing ECO. In
the same session, the driver's LVT twin gave 52.7 and 51.0 ps, its BUFx16f
52.9 ps and its BUFx24 48.5 ps on the same wires, and the LVT twin alone
keeps the footprint, so the functional stage now gives the driver of each
clock net over 56 ps (4 ps left for the stages after it) its LVT twin:
``clkbuf_leaf_13_clk`` (60.0 ps), the S2 gate's copy
``clone_2_u_snoop_filter_u_cg_s2_u_icg`` (59.1 ps) and the macro clock
driver ``clkbuf_leaf_43_clk`` (56.8 ps). The S2 gate itself is LVT already,
and its net reads 57.3 ps at the end, the worst pin of the tree.

The faster drivers moved clock arrivals, and the first round of the timing
ECO stage met 57 setup ends under 0 ps where the trial before met 36. It
left one end at -0.3 ps and, on a net that its own router moved
(``rebuffer1160`` to ``load_slew8185``, 23.4 to 35.2 fF of wire), a slew of
346 ps against 320 at sign-off. Swapping the drivers after the timing ECO
instead, with no new wire, left the flow's setup at -6.4 ps at the way
macros' address pins, whose clock the swapped trunk feeds. A second round
of the same stage on the first one's output cleared both (run on a scratch
copy first, then in the flow), and sign-off passed with setup +26.2 ps.
Port skew fell from 26.1 to 16.5 ps and clock skew from 45.3 to 41.9 ps,
so the rise that the earlier layout showed came most likely from the slowed
trunk net; the arrivals were not compared register by register.

4. Not checked
==============

The trials were judged by the flow's own extraction and the project's own
checks, and the sixth and the last by the sign-off command too (the
eighth's slew pin by a sign-off run of the electrical, slack and clock
checks alone). The clock-path slew of the final layout is 57.3 ps at SS,
2.7 ps under the limit, at a leaf input of the S2 gate, whose driver has no
LVT twin left. The path swap after routing still picks its paths on the
global-route estimates; reading the extraction back there would change
which cells are swapped and was not tried. The walk's share
and the ring's wait on the final netlist rest on the equivalence with the
synthesis of 1.2, whose RTL the benches ran.
