..
   ----------------------------------------------------------------------------
   mutants_1_2.rst
   Survivors of the mutant run of release 1.2
   ----------------------------------------------------------------------------

==============================================
Run record: mutants_1_2, survivors of dap_eco2
==============================================

1. Run
======

The mutant check of release 1.2 was run again on the patched sources of
commit 8533753 (``make eco2-sources``, then ``signoff run
signoff/dap_eco2.toml --only mutants``, 607 s at three threads). It drew
the same 30 mutants over all modules and 20 in control logic as the fresh
clone of commit 2b843ea, caught 27 of 30 and 20 of 20, and named three
survivors.

======  ==================================================================  ============================
Number  Mutant                                                              Answer
======  ==================================================================  ============================
7       ``u_ring_cdc.g_copy[0].u_cg_command_word.enable`` inverted at the   ``ring_copy_tb``, a bench
        ENA pin of the first command word's clock gate                      beside the testbench
24      ``~snoop_wants`` inverted in ``update_behind`` of the snoop         filter bench and the
        filter                                                              arbiter's proof
31      the release flag's constant inverted in the snoop branch of the     proved equivalent (run
        slot arbiter                                                        record mutant_proof)
======  ==================================================================  ============================

The sign-off command runs the design flattened, so only the block's ports
are seen in a mutant's run, and its design check rejects a ``bind`` into any
module of the run (``bench/inside``). A checker bound into the design or into
the testbench therefore cannot serve. The testbench is locked and already has
twelve runs, the most that the design check allows, so a new case needs a
bench of its own.

2. Survivor 7
=============

With the mutant, the first command word is copied in every cycle except the
one in which the core accepts the command. The copy equals the ring node's
staging until the staging changes while the core still works on the
command, which only a ring reset allows. Under the interface's reset rules a
new frame reaches the staging at least 47 ns (38 core cycles) after the last
edge at which the core can accept a command, and a way access under load is
answered well before that. A way access
taken just after a core reset, however, waits for the filter's
initialization (256 cycles), and a ring reset with the next frame falls
inside that wait.

``tests/bench/ring_copy_tb.sv`` drives exactly that case at the ports. It
resets the core alone, sends a TABLE_WRITE to a filter way at once, resets
the ring at the minimum length of 40 ns, sends a write to another way with
every data bit inverted, and reads both rows back. It runs four cases a seed
and reads ``+period_ns``, so it serves the 1 GHz grade unchanged.
``signoff/dap_eco2.toml`` runs it as an ``[[extra_bench]]`` with seeds 1
and 2. ``make ring-copy`` runs it on the sources of release 1.2 and ``make
ring-copy-case`` on a copy with the mutant (``tests/cases/ring_copy_gate.patch``),
where every case reads the new frame's low word::

    ring_copy_tb: 588.800 ns: case 0: way 3 row 38 reads e67527ffec29ce05, written e67527ff13d631fa before the ring reset
    BENCH FAIL (4 failed checks)

3. Survivor 24
==============

With the mutant, an earned update slot owed two or more takes the slot of a
snoop that meets no contention. A probe run of the testbench (not kept) found
86 such cycles, all in the run snoop_storm and all with two slots owed, so
each such snoop loses one slot and is answered after 6 cycles, which the
bound allows. A snoop with no contention may lose one slot to a forced
write, and the ports do not show which kind of slot it lost. A trial bench
that judged every snoop whose predecessor was answered within 2 cycles of
its arrival against the bound of 6 found none over it with the mutant in
the runs snoop_storm, move, workload and snoop_latency, and was dropped.

The filter bench and the arbiter's proof see the filter's own ports. ``make
lone-snoop-case`` applies the mutant (``tests/cases/update_behind_lone.patch``)
to a copy of the sources and requires both to fail:

- The filter bench under its usual phases fires ``a_lone_snoop`` at edge
  349,719 of the phase mixed.
- The proof of the lone snoop (``--lone``) is refuted at cycle 20. A forced
  write takes the snoop's first slot and the update queue, owed two slots,
  takes its second.

::

    arbiter_proof: NOT PROVED a lone snoop loses one slot at most, it fails at cycle 20 (12 s)

Neither is a bench of the block's top, so the sign-off run still counts
mutant 24 as a survivor.

4. Result
=========

The table gives the mutant check before and after the new bench. The run
after it is ``signoff run signoff/dap_eco2.toml --only design,mutants`` of
commit f326dbb (533 s), in which the run ``ring_copy_tb.seed=1`` caught
mutant 7.

============================================  ==============  ==============
Figure                                        Before          After
============================================  ==============  ==============
Mutants caught, all modules                   27 of 30        28 of 30
Mutants caught, control logic                 20 of 20        20 of 20
All modules, by the testbench alone           27 of 30        27 of 30
Survivors                                     7, 24, 31       24, 31
============================================  ==============  ==============

The sign-off command notes that the testbench alone binds at a release, so
``signoff run --release`` still counts 27 of 30, above the bar of 26.

5. Not covered
==============

- Mutant 24 is caught only outside the sign-off run, and mutant 31 only by
  its proof.
- ``ring_copy_tb`` was run on the RTL alone, not on a netlist.
- The case targets of the 1 GHz grade need its own sources, and the proof
  its own harness where the grade changes the arbiter's cycle behaviour.
