..
   ----------------------------------------------------------------------------
   release.rst
   Release run of the block, from a fresh clone
   ----------------------------------------------------------------------------

==================================================
Run record: release 1.0, from a fresh clone
==================================================

1. Run
======

A fresh clone of commit 2c311e3 with an empty build folder ran
``make signoff``, which rebuilt the block from RTL to GDS with the ECO stage
and ran the sign-off command and the project's own checks, then
``signoff run signoff/dap.toml --release``, ``make handoff`` and
``signoff run signoff/dap.toml --record``, each in the same clone. The
sequence took 35 minutes of wall time. Every step ended as below.

=================================================  ==========================================
Step                                               Result
=================================================  ==========================================
``make signoff``, sign-off command                 SIGNOFF PASS dap: 29 passed; not
                                                   applicable: frozen, antenna, rebuilt,
                                                   levels, faults
``make signoff``, own checks                       every own check passed and rejected its
                                                   bad cases
``signoff run signoff/dap.toml --release``         SIGNOFF PASS dap: 29 passed, same items
``make handoff``                                   every view built, lef-check and sdc-check
                                                   passed
``signoff run signoff/dap.toml --record``          SIGNOFF PASS dap: 28 passed, the
                                                   record check not compared, 20
                                                   figures written
=================================================  ==========================================

The record check of ``make signoff`` compared the run with
``runs/signoff.csv`` as written on the layout of commit 7867fc3, and passed.
The last step wrote the figures of this run into that file.

2. First release run
====================

The release sequence first ran on commit 7f4f0eb, in a fresh clone, and
passed every step with the same verdict lines. Sign-off read its worst hold
at +2.1 ps (FF, into the device table's write data), 3.5 ps below the ECO
stage's own extraction, which had padded only the ends below zero. The ECO
stage then got a hold aim of 8 ps (commit 2c311e3), so that about 5 ps stay
for the chip's flat timing, and the sequence was run again. The table
compares the two.

============================  ==============  ==============
Figure                        7f4f0eb         2c311e3
============================  ==============  ==============
Setup, func, SS               +58.7 ps        +57.3 ps
Hold, func, FF                +2.1 ps         +4.9 ps
Hold ends padded by the ECO   1               27
Hold buffers, routed          554             583
Routed logic instances        58,871          58,900
Nets rerouted by the ECO      15              62
============================  ==============  ==============

3. Stages
=========

The figures of the flow's own stages in the run of commit 2c311e3 are given
below.

=================  ===========================================================
Stage              Figures
=================  ===========================================================
Synthesis          50,491 standard cells, 11,523 of them flops, 7 macros
Floorplan          229.392 by 116.640 um core, 54.0% utilization
Clock tree         clk latency 304 to 379 ps at SS, ring_clk 143 to 165 ps
Timing repair      445 hold buffers (RVT)
Global route       overflow 1 track on one gcell edge, 102 more hold buffers
Detailed route     0 violations
ECO                27 hold ends under 8 ps and 1 slew pin 2.7 ps over,
                   mended by 36 hold buffers and one resized cell, 62 nets
                   rerouted, 0 routing markers
Final              58,900 logic instances, 583 hold buffers, 58.0% utilization
=================  ===========================================================

4. ECO stage
============

The routed layout left a residue on the extracted wires, one hold end below
zero and one slew pin over its limit, and 26 more hold ends under the aim.
The ECO stage mended all of them. The lines below are from its report
(``build/dap/reports/eco.rpt``)::

    Result: repaired, 0 failing ends or pins left, 0 routing markers, 0 antenna violations

    Checks in ps (capacitance in fF), with the pins that fail and the ends under
    0 ps of setup or 8 ps of hold
      check                  worst     total   fail     worst     total   fail
                            before    before before     after     after  after
      setup  func_slow        54.5       0.0      0      54.5       0.0      0
      hold   func_slow         9.0       0.0      0      20.9       0.0      0
      setup  func_fast       234.8       0.0      0     234.8       0.0      0
      hold   func_fast        -1.7      -1.7     27       8.1       0.0      0
      setup  shift_slow     7235.6       0.0      0    7235.6       0.0      0
      hold   shift_slow        9.0       0.0      0      20.9       0.0      0
      setup  shift_fast     7623.1       0.0      0    7623.1       0.0      0
      hold   shift_fast       -1.7      -1.7     27       8.1       0.0      0
      slew                    -2.7         -      1       1.5         -      0
      capacitance              8.9         -      0       9.7         -      0
      fanout                  none         -      0      none         -      0

    Changes
      Cells added                      36
      Cells resized                     1
      Cells removed                     0
      Cells moved                       0
      Nets rerouted                    62
      Nets moved by the router          0

5. Sign-off
===========

Every check of the sign-off command passed. Its main figures are given
below.

===========  ===========================================================
Check        Figure
===========  ===========================================================
slack        setup +57.3 ps (func, SS, snp_req_data[50] into the snoop
             port), hold +4.9 ps (func, FF, into the read-mask table's
             write data, an estimate on the typical fakeram views)
clocks       latency 341 ps, skew 31.9 ps, port skew 14.4 ps, slew 29.5 ps
             at the register pins (TT)
electrical   slew, capacitance and fanout within their limits at every
             corner, the clock-path limit of 60 ps included
ir           2.23% on VDD, 1.71% on VSS (limit 3%)
drc          0 judged markers
lvs          7 of 7 items, fakeram macros as black boxes
power        58.9 mW at SS on the workload, 50.2 mW of it in the macros
coverage     99.5% of lines, 99.0% of branches
mutants      29 of 30 over all modules, 20 of 20 in control logic
===========  ===========================================================

The one surviving mutant is the filter's release-slot constant
(``dap_snoop_filter.sv:642``). Every reader of that flag is gated by an
update slot, and every output of every bench run was dumped with and without
it and the dumps were equal, but no proof of its equivalence finished.

6. Own checks
=============

Every own check passed and rejected its bad cases. Clock slew was read at
14,670 clock network pins per mode and corner, 58.5 ps at worst at SS, 44.1 ps
at TT and 38.1 ps at FF, all at the input of a filter macro's clock buffer.
All nine chains shifted a pattern through after their length (1,406 to 1,422
flops on clk, 212 on ring_clk), and every control output was known from the
end of reset. The threshold report found no SLVT instance and 95.6% RVT
among the routed logic instances. The LEF abstract matched the DEF in 512
pins and 531 shapes, and both hand-off SDC files read back with the
figures of the sessions that wrote them.

7. Not run
==========

Antennas are not judged, because the kit has no antenna rules. The fakeram
macros have no layout, so DRC and LVS take them as their LEF pins. The FF
leakage was not taken, and no power run used the SPEF of a corner other
than SS.
