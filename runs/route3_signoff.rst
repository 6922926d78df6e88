..
   ----------------------------------------------------------------------------
   route3_signoff.rst
   First whole sign-off run of the routed block
   ----------------------------------------------------------------------------

============================================
Run record: route3, first whole sign-off run
============================================

1. Run
======

The layout of route2 with BUFx12f macro clock buffers, at TRACKER_ENTRIES
48, went through the whole sign-off run. Every layout check passed, as the
table shows.

===========  ========  ============================================
Check        Verdict   Figure
===========  ========  ============================================
slack        pass      setup +36.7 ps (func, SS), hold +12.5 ps (FF)
clocks       pass      clock slew 25.2 ps, port skew 13.6 ps
electrical   pass      no violation
routing      pass      0 router violations
drc          pass      0 judged markers
lvs          pass      7 of 7 items
ir           pass      2.38% (15.0 mV)
power        pass      57.4 mW at SS
placement    pass      utilization 58.6%
===========  ========  ============================================

2. Failures
===========

The run failed elsewhere::

    fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": fab_cpl_data[1], ...
    fail run/test=move: BENCH FAIL, after: CHECK FAILED at 7158.050 ns, cycle 5726: move of a device sharing line 4860c0015c: MOVE_STATUS 00000031
    error run: runs/signoff.csv has no row for dap: run once with --record, and commit it

The unread inputs are the reserved bits of the completion word
(fab_cpl_data[8:1]) and of the snoop request word (snp_req_data[49:40]),
which the interface says are ignored. They are now listed under
``[[allow]]``, and ``structure`` passes. The move test fails on the RTL
already, so bench, coverage, mutants and gatesim fail with it. That is a
fault of the RTL or the testbench, not of the layout. The record row waits
for a run that is committed with ``--record``.

3. Found afterwards
===================

The project's clock skew script read a spread of 167 ps at SS on clk, where
sign-off's skew figure was 28 ps. The fakeram_256x128 of the read mask was
clocked at 203 ps against a mean of 349 ps. Its buffer had been hung beside
a leaf buffer that also drives clock gates, and so stands higher in the
tree. Leaf buffers that drive a clock gate are now passed over, and the
spread fell to 42 ps (route5).
