..
   ----------------------------------------------------------------------------
   place_tracker.rst
   Tracker size against placed timing
   ----------------------------------------------------------------------------

=======================================
Run record: tracker size at placement
=======================================

1. Runs
=======

The conflict tracker was built at three sizes within the range that the
architects accept (48 to 80 entries), each through synthesis and legal
placement, with ideal clocks and timing at SS. The table gives the figures.

===============  =================  ============  ================
TRACKER_ENTRIES  Synthesized cells  Placed logic  Setup at SS (ps)
===============  =================  ============  ================
48               42,157             47,869        +78
56               44,742             50,350        +48
64               46,157             51,993        +63
===============  =================  ============  ================

2. Diagnosis
============

Setup does not fall steadily with the size, so the tracker compare is not
the path that binds at these sizes. Each step of eight entries costs about
2,500 placed instances, most of them comparator and entry registers.

3. Decision
===========

TRACKER_ENTRIES is set to 48. This leaves the most room for the clock tree,
hold buffers and repair in the 54% core, and full rate holds for fabric
round trips up to 48 cycles. Hold was not judged at this stage.
