..
   ----------------------------------------------------------------------------
   eco_function.rst
   Functional ECO of release 1.1 on the routed database
   ----------------------------------------------------------------------------

==================================================================
Run record: eco_function, release 1.1 on the layout of release 1.0
==================================================================

1. Change
=========

Release 1.1 changes the snoop filter's slot arbiter (specification, section
7): the walk keeps earning slots while one waits, an earned slot takes a
snoop's only while snoops contend, and an update granted as it earns keeps
the new slot. The RTL and testbench of release 1.0 stay frozen, and the
change is the patch in ``eco/``, which ``make eco-sources`` applies to a
copy. The synthesis of the patched RTL has 50,372 standard cells and the
same 11,523 registers by name, so the change adds no register and the scan
chains and clock trees stay as they are.

The ECO starts from ``build/dap/12_final.odb``, the routed database of
release 1.0 that ``make`` rebuilds, and runs these stages.

=======================  =====================================================================
Stage                    Work
=======================  =====================================================================
``eco-patch``            ``scripts/eco_patch.py`` works out the gate-level change
                         (``build/eco/dap/patch/patch.txt``, and ``patch.tcl`` for the router)
``eco-route``            ``flow/eco_function.tcl`` removes the fill, edits the netlist, places
                         the new cells with every release cell locked, repairs the new logic,
                         and routes the touched nets
ECO and finish           the release's ``flow/eco.tcl`` and ``flow/finish.tcl``, unchanged, in a
                         work folder whose ``build/dap`` is the ECO's build
``eco-final``            the GDS merge
=======================  =====================================================================

2. Gate-level change
====================

Both netlists are cut at registers, macros, clock gates and ports, which
keep their names, and every net is simulated on the same values at the cuts.
Of 12,758 ends, 120 showed a new function. The patch rebuilds every end
behind the three registers that gate each changed term (``eco/registers.txt``:
the walk's token and age and the updates' token), 178 ends, from the gates
of the synthesis, and takes a routed net in place of a gate wherever the
routed netlist already carries the same function outside that region. Gates
that then drive nothing are removed. A combinational equivalence check of
the patched netlist against the synthesis (ABC ``cec`` on the logic between
the cuts) decides the patch. Its counterexamples join the signatures, and
the fifth patch was proved equal at every end::

    eco_patch: attempt 4: counterexample on 162 inputs
    eco_patch: the patched netlist equals the synthesis at every end (attempt 5)
    eco_patch: 178 ends rebuilt, 1443 cells added, 178 pins reconnected, 1590 cells removed

Most of the change is the line and set select of the slot (613 of the 1,443
new cells are OAI22xp33, against 626 removed), because in the synthesis the
grants reach those muxes through gates that the new rule changes.

3. Trials
=========

The patch and the stage were found in the trials below. The first four used
an earlier patch of the RTL without the contention rule or with an earlier
form of the patch script, and are not comparable in cell counts.

==========================  ======================================================  ============================================
Trial                       Patch and stage                                         Result
==========================  ======================================================  ============================================
Signatures only             Copy the synthesis's gates back to the first net of     420 cells, but a later seed showed ends that
                            equal values, uniform random values                     still differed (rare activation of the grant
                                                                                    terms). Not used.
Taint by values             Rebuild everything behind a net of new values           1,890 cells. Routed without repair: setup
                                                                                    -1,661 ps on unbuffered synthesis gates
                                                                                    (-550 ps after the ECO stage)
Repair at placement         Repair of the new logic on placement estimates,         -57.3 ps before and -29.3 ps after the ECO
                            15 ps aim                                               stage
Repair at global route      A second repair on global routes, 60 ps aim             +66.7 ps, 46 release cells moved, and the
                                                                                    sign-off equivalence check found 65
                                                                                    registers that differ
No seed registers           Counterexamples alone, no rebuilt region                40 rounds without a proved patch
Seed registers and          The stages of section 1, release cells locked through   Proved equal, sign-off passes (section 4)
counterexamples             the repair
==========================  ======================================================  ============================================

The repair moved 46 release cells by one to six sites until the release
cells were held locked through the repair as well, not only through
legalization. The first routed trials showed that the synthesis's gates need
the flow's repair before routing, and that random values alone miss
differences behind a conjunction of many register bits, which the
equivalence check finds.

4. Result
=========

The functional stage added 882 buffers and resized cells in the repair, left
every release cell in place, rerouted 4,651 nets with 0 routing markers and
0 antenna violations, and read +62.8 ps of setup on global routes. The ECO
stage then found no setup end failing on extracted wires and six hold ends
under its 8 ps aim at FF, and added three hold buffers and resized one. The
sign-off run of the ECO's configuration in the working build of commit
3c83bbc gave these figures, and the release run repeated them (run record
release_1_1).

===============================  ===============  ===============
Figure                           Release 1.0      Release 1.1
===============================  ===============  ===============
Setup, worst (func, SS)          +57.3 ps         +68.5 ps
Hold, worst (FF)                 +4.9 ps          +5.6 ps
Synthesized standard cells       50,491           50,372
Placed cells                     58,900           59,638
Power at SS, workload            58.9 mW          59.1 mW
IR drop, VDD                     2.23%            2.23%
Walk slots in 1,000, storm       125              250
Move, bench run move             1,120 cycles     1,056 cycles
===============================  ===============  ===============

The frozen check compared the final layout with the routed database of
release 1.0 and passed every item: ports, pins, pin order, outline, clock
tree, and the placement of every cell except the 1,590 gates that the patch
removed, which ``signoff/dap_eco.frozen.toml`` lists (written from the
reports by ``make eco-frozen`` and checked against them by
``eco-frozen-check``).

===================  =======
Frozen figure        Count
===================  =======
cells_added          2,328
cells_removed        1,590
cells_resized        1
cells_moved          0
nets_rerouted        7,196
===================  =======

5. Not checked
==============

Two hold ends at FF stay under the ECO stage's 8 ps aim (+5.8 ps on the
flow's extraction), which is more than release 1.0 kept at sign-off. The
patch is large for a change of a few lines, because the new gates follow
the synthesis's structure rather than the routed netlist's. A search for
single nets that could take a new function (rectification points) found
some but took about half a minute a point and was dropped. The
equivalence checker of the tool layer could not compare routed netlists
with the RTL in this set-up: on the release's own routed netlist it ended
inconclusive, so the proof of the ECO is ABC's check of the patch and the
sign-off command's equivalence check.
