..
   ----------------------------------------------------------------------------
   mutant_proof.rst
   Proof that the surviving filter mutant is equivalent
   ----------------------------------------------------------------------------

==============================================
Run record: mutant_proof, release-slot mutant
==============================================

1. Mutant
=========

The slot arbiter of the snoop filter sets the kind of each granted slot and
a release flag in one block (``rtl/dap_snoop_filter.sv``, from line 634).
The flag is registered into ``s1_release`` and then ``s2_release``, and the
write queue keeps a copy of ``s2_release`` in each entry. The mutant that
survives the sign-off mutant run inverts the constant that the flag takes in
the snoop branch (line 642), so a snoop slot carries a release flag of 1
where the released RTL gives 0. The bench never saw it, because every reader
of the flag is gated by an update slot, as the table shows.

================================  ==========================================  ==============================
Flag                              Read by                                     Only where
================================  ==========================================  ==============================
``s1_release``                    ``reserve_s1``, ``s2_release``              ``s1_kind`` is an update
``s2_release``                    ``is_alloc``, the release branch,           ``is_update``, or ``s2_kind``
                                  ``decide_free_*``, ``reserve_s2``, the      is an update
                                  write queue
write queue ``free_release_q``    ``write_free_alloc``,                       the entry's ``free_q``
                                  ``write_free_release``
================================  ==========================================  ==============================

2. Method
=========

``make mutant-proof`` writes the mutated copy of the filter to
``build/mutant_proof/snoop`` under the module name
``dap_snoop_filter_mutant`` and checks that it differs from the released
file in that one statement and the name. Yosys reads both with
``SYNTHESIS`` defined, so the RTL's own assertions are left out, and joins
them in a miter with shared inputs and compared outputs.

The four way macros are cut at their pins. Their inputs become outputs of
each copy, which the miter compares, and their read data is one free input
that both copies share. Each clock gate becomes the enable of the registers
behind it, since the cell's latch passes ``ENA`` or ``SE`` while ``CLK`` is
low (``latch_posedge_precontrol``). Every x of either copy becomes an input
of its own, 22,174 bits in all, so the result holds whatever value the logic
gives an x.

The proof is an induction with the invariant below. It pairs the 3,070
register bits of each copy by name, and the table gives the condition under
which each pair has to be equal.

================================================  ====================================
Register pair                                     Equal where
================================================  ====================================
``s1_release``                                    ``s1_valid`` and ``s1_kind`` is 1
``s2_release``                                    ``s2_valid`` and ``s2_kind`` is 1
``u_write_queue.g_entry[0..3].free_release_q``    that entry's ``free_q``
The other 3,064 bits                              always
================================================  ====================================

``scripts/mutant_proof.py`` builds one step of the two copies from any state
pair that meets the invariant. The pairs that are always equal are one
shared input, and the six release pairs are two inputs each, held to the
invariant by assumptions. The step passes when every input gives equal
outputs and macro pins and a next state pair that meets the invariant again
(203 register checks, 6 conditional checks and the outputs). The step is
written as one AIG output that is high where the assumptions hold and a
check fails, and ABC's ``iprove`` (SAT sweeping) shows that the output can
never be high. Yosys's SAT pass runs only on a counterexample, to name the
checks that fail in it.

Any state in which the two copies start alike meets the invariant. The
induction therefore gives equal outputs and equal macro pins in every cycle
from any common power-up state, reset included, and equal macro pins give
both copies the same read data.

3. Result
=========

The proof passed. The run printed these lines::

    mutant snoop: branch 'if (grant_snoop) begin' at rtl/dap_snoop_filter.sv:642
      @@ -642,0 +643 @@
      +      slot_release   = 1'b1;
    step: 6140 register bits in two copies, 86 clock gates as enables, 3076 state inputs,
          22174 x bits as inputs, 209 register checks, 6 of them conditional
      UNSATISFIABLE  Time =    17.52 sec
    mutant_proof: PROVED mutant snoop equivalent to the filter (38 s)

The AIG of the step held 25,820 inputs and 65,306 AND nodes after
structural hashing. The table gives the two targets as they ran last. Yosys
was held to four threads, and the prover runs on one.

==========================  ==================================  =========  =============
Target                      Verdict                             Wall time  Prover time
==========================  ==================================  =========  =============
``make mutant-proof``       proved                              38.1 s     17.5 s
``make mutant-proof-case``  not proved, ``agree.s1_release``    41.2 s     2.0 s
==========================  ==================================  =========  =============

Five earlier runs of ``make mutant-proof`` took 33 s to 47 s, 10.2 s to
19.6 s of it in the prover.

The sign-off mutant run of release 1.1 draws the same mutant in the patched
filter, where the statement stands at line 659. ``make mutant-proof-eco``
runs the same proof on the patched sources, and it passed in 39 s (14.8 s
in the prover, 22,222 x bits as inputs), so the mutant is equivalent in
both releases.

4. Bad case
===========

``make mutant-proof-case`` runs the same proof on a mutant that is not
equivalent, with the constant of the release branch inverted (line 650), so
a release update is taken for an allocation. The target passes only when the
proof ends with a counterexample that breaks ``agree.s1_release``, and it
fails on a proof that passes or ends without an answer::

      -      slot_release   = 1'b1;
      +      slot_release   = 1'b0;
      SATISFIABLE (output = 0) Time =     1.98 sec
      SAT proof finished - model found: FAIL!
      check fails: agree.s1_release
    mutant_proof: NOT PROVED mutant release, a check fails after one step (41 s)

The counterexample also shows that the assumptions can be met, so the proof
of the snoop mutant does not pass on an empty set of states. A scratch
mutant that held ``snoop_take`` low, run from a copy of the script outside
make, failed on the output check alone.

5. Attempts
===========

The table lists the methods in the order in which they were tried. The first
four ended without an answer. The flow's equivalence checker was run in its
sequential mode (Tools of the flow, section 5), and the next two rows checked
the two-copy miter with the invariant as assertions. Neither ABC's PDR nor k-induction merges the equal
logic of the two copies, and a SAT problem that holds both copies of the
SEC-DED decoders unmerged did not solve in the time given.

==========================================  =============================  ===============================
Attempt                                     Tool                           Outcome
==========================================  =============================  ===============================
Sequential check, free registers, reset     flow's equivalence checker     no answer after 452 s
Same, with a coupled power-up               flow's equivalence checker     no answer after 270 s
Two-copy miter with the invariant           SBY, ``abc pdr``               time-out at 480 s, frame 4
Same, k-induction of depth 2                SBY, ``smtbmc yices``          time-out at 400 s, step 0 open
One step, SAT pass alone                    Yosys ``sat``                  proved in 88 s and in 281 s
One step, SAT sweeping                      ABC ``iprove``                 proved in 10 s to 20 s
==========================================  =============================  ===============================

The SAT pass alone was dropped because its time grew threefold after a
small change to the step, which added one output.

6. Not covered
==============

- The proof covers the RTL of ``dap_snoop_filter`` of both releases and this
  one mutant. No netlist was compared.
- Both copies start in one and the same state. Two copies that power up
  differently are not compared, and neither is a filter macro whose two
  copies return different data for the same pin history.
- Clock gates are modeled as enables, so glitches on the gated clocks are
  not looked at. ``scan_en`` and ``test_mode`` are free inputs.
- The bad case fails on the invariant one step after a release slot is
  granted, not on a port. A trace to a port difference was not built for it.
- The sign-off mutant run still counts the mutant as a survivor, because it
  knows nothing of this proof.
