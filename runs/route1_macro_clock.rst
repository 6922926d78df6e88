..
   ----------------------------------------------------------------------------
   route1_macro_clock.rst
   First route, macro clock pins on leaf nets
   ----------------------------------------------------------------------------

=============================================
Run record: route1, macro clocks on leaf nets
=============================================

1. Run
======

The first pass through every layout stage, at TRACKER_ENTRIES 48. The
fakeram clock pins were taken off the clock net before the tree was built
and then joined to the leaf net of the nearest tree buffer. It routed with
no overflow and no router violation, and sign-off's ``slack`` and
``electrical`` checks passed (setup +60.0 ps at SS, hold +9.2 ps at FF).

2. Failure
==========

Sign-off's ``clocks`` check failed on three items::

    fail port_skew/func/SS/clk: 0.089079 ns (at most 0.0625), u_snoop_port.snp_rsp_data[30]$_DFF_P_/CLK at 0.4154, mean 0.3263; 4 of 703 port registers over
    fail slew/func/TT: 137.58 ps (at most 60), u_snoop_port.snp_rsp_data[30]$_DFF_P_/CLK; 12 of 9905 pins over
    fail slew/shift/TT: 137.58 ps (at most 60), u_snoop_port.snp_rsp_data[30]$_DFF_P_/CLK; 12 of 9905 pins over

3. Diagnosis
============

Every pin over the limit hung on two leaf nets. Ways 2 and 3 had both been
joined to the same BUFx4 leaf, which also clocks four snoop response
registers::

    Net clknet_leaf_163_clk
     Pin capacitance: 51.62-52.08
     u_snoop_filter.u_sf_way2.u_macro/clk input (fakeram_256x64) 25.00
     u_snoop_filter.u_sf_way3.u_macro/clk input (fakeram_256x64) 25.00

A fakeram clock pin loads 25 fF, as much as fifty flops, and the tree builder
had sized that leaf for four flops. The slow edge made those registers late
(415 ps against a mean of 326 ps), which is the port skew failure too.

4. Fix
======

Each macro now gets a clock buffer of its own (``macro_clock_buffer``),
driven from the input net of the nearest leaf buffer, so that it sits at the
leaf level of the register tree and no register shares its load.

5. Figures
==========

The table gives the figures of this run.

=====================  ============
Figure                 route1
=====================  ============
Setup, sign-off SS     +60.0 ps
Hold, sign-off FF      +9.2 ps
Clock slew at TT       137.6 ps
Port skew, SS          89.1 ps
Overflow               0
Router violations      0
=====================  ============
