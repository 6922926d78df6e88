..
   ----------------------------------------------------------------------------
   route2_macro_buffer.rst
   Macro clock buffers, first size
   ----------------------------------------------------------------------------

=============================================
Run record: route2, BUFx4 macro clock buffers
=============================================

1. Failure
==========

With a BUFx4 on each macro clock pin, the project's clock slew check still
failed at TT on the seven new buffers alone::

    clock_slew: FAIL func  TT 12488 pins, worst 66.5 ps at u_lookup_u_wmask_u_macro_clkbuf/Y, 7 over 60 ps
    clock_slew: pass func  SS 12488 pins, worst 105.2 ps at u_lookup_u_wmask_u_macro_clkbuf/Y, 14 over 60 ps (reported)

2. Diagnosis
============

The 25 fF pin and the wire to it along the macro's edge are too much for a
BUFx4 to drive within 60 ps. The register pins were all within the limit.

3. Fix
======

``macro_clock_buffer`` is BUFx12f, the tree's own root cell.

4. Result
=========

The table compares the two buffer sizes on the routed layout, with
extracted wires.

=====================  ============  ============
Figure                 BUFx4         BUFx12f
=====================  ============  ============
Clock slew, TT worst   66.5 ps       46.5 ps
Clock slew, SS worst   105.2 ps      57.7 ps
Setup at SS            +38.5 ps      +35.8 ps
Hold at FF             +10.2 ps      +12.3 ps
=====================  ============  ============
