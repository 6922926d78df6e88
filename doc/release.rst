===================================================
dap device-assignment partitioner: release 1.0
===================================================

.. sectnum::
   :suffix: .

Release
=======

Release 1.0 is the block ``dap`` at 80 tracker entries, as it is handed to
chip integration. Its figures come from the release run of commit
2c311e3: ``make signoff`` in a fresh clone with an empty build
folder, then ``signoff run signoff/dap.toml --release`` and ``make handoff``
in the same clone. The run record is ``runs/release.rst``. The RTL is frozen
at commit 4811baa.

The release run gave the verdicts below.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, sign-off command                 SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``make signoff``, own checks                       every own check passed and rejected its bad cases
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``make handoff``                                   every view built, lef-check and sdc-check passed
=================================================  ==========================================

Contents
========

The release contains everything from which make rebuilds the routed
database, the GDS and the hand-off views. The table lists its parts.

=====================  ==================================================================
Part                   Content
=====================  ==================================================================
RTL                    ``rtl/``, one module per file, SRAMs, clock gates and
                       synchronizers behind wrappers
Testbench              ``tb/``, the self-checking top-level bench, its reference model
                       and the fakeram models, with the runs listed in ``design.json``
Protocol models        ``models/``, the message and pipeline models (``make model``)
Constraints            ``constraints/``, the functional and scan shift modes
Flow                   ``flow/``, library set, synthesis settings, floorplan, power
                       grid, scan, placement, clock tree, repair, routing, GDS merge
ECO stage              ``flow/eco.tcl``, repair on extracted wires between detailed
                       routing and the finish stage
Sign-off               ``signoff/``, the configuration and the locked limits
Own checks             ``scripts/`` and their bad cases in ``tests/cases/``
Documents              ``doc/``, specification, interface, integration notes, design
                       review, Vt report and this note
Runs                   ``runs/``, the table of runs, a record of each run that decided
                       something and the recorded sign-off figures
Tool layer             ``tools/``, the make include, synthesis script, hooks and notes
=====================  ==================================================================

The hand-off views are built by ``make handoff`` into ``build/dap/handoff/``
and are not committed. The integration notes list them with their limits.

Open items
==========

Nothing is pending in ``signoff/pending``. The release leaves open the
weaknesses below, which the README also lists.

- The fakeram macros have typical views only, so the worst hold path (+4.9 ps
  at FF, into a table macro's write data), macro power and IR drop are
  estimates.
- Clock-path slew at SS (58.5 ps at a macro clock buffer's input, against
  60 ps) has little margin.
- One mutant survives, the filter's release-slot constant. It left every
  output of every bench run unchanged, and no proof of its equivalence
  finished.
- The Liberty views' clock-to-output arcs carry no OCV derate (integration
  notes, Hand-off views).
- Eight hold-buffer headers cover a little under half of a typical move, so
  the moving device's later requests are retried.
- The move's drain waits for every busy RD, WR, RDS and RDO entry of any
  device.
- The RTL's assertions are enabled by a register without reset.
- The tree builder's 788 copies of clock gates are LVT and give most of the
  LVT leakage (threshold voltage report). Copies in RVT were not tried.
- The protocol models are cut down (dap protocol models, section 5).
