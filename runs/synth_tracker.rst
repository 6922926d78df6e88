..
   ----------------------------------------------------------------------------
   synth_tracker.rst
   Tracker size set from the synthesized cell count
   ----------------------------------------------------------------------------

=============================================
Run record: tracker size by synthesis
=============================================

1. Runs
=======

The block's size is the count of standard cells in the synthesized netlist.
The tracker was built at 64, 72 and 80 entries from the RTL of commit
7d423c3 with only TRACKER_ENTRIES changed, each with the synthesis script
and settings of that commit, four threads, and the SS libraries. The counts
below are the standard-cell instances of each netlist, read by
``scripts/vt_report.py``. The seven macros come on top.

===============  ===========  ==============  =========  =====================
TRACKER_ENTRIES  Cells        Area um2        RVT share  Difference to 50,000
===============  ===========  ==============  =========  =====================
48 (before)      42,384       12,459.5        95.5%      -7,616
64               46,305       12,953.2        93.7%      -3,695
72               48,363       13,192.6        94.6%      -1,637
80               50,584       13,468.5        93.5%      +584
===============  ===========  ==============  =========  =====================

The area column includes the macros (6,880 um2). Each step of eight
entries adds about 2,100 cells, most of them entry registers and their line
comparators.

2. Decision
===========

TRACKER_ENTRIES is set to 80, whose count comes nearest 50,000. The earlier
choice of 48 counted some 5,000 hold buffers toward the size, which are
implementation cells and were cut at their cause afterwards (run record
hold_buffers). Nothing was added to or taken from the function to move the
count.

3. Placement at 80 entries
==========================

The netlist at 80 entries went through the flow to legal placement, with
scan flops, clock gates, OCV and uncertainty, ideal clocks and timing at SS.
The floorplan script sized the core at 229.4 by 116.6 um for 54.0%
utilization.

=================================  ==========================================
Figure                             Result
=================================  ==========================================
Setup at SS, worst                 +85.5 ps, u_sf_way0 write data wd_in[63]
Setup at SS, tracker compare       +87.6 ps, u_lookup.r3_hit_alloc_q
Hold at SS, ideal clocks           +19.6 ps
Global placement overflow          0.099
=================================  ==========================================

Placed timing is 6.8% of the period above zero, so no path called for an
RTL change. The routed runs at this size are in run record hold_buffers.
