..
   ----------------------------------------------------------------------------
   place_snoop_pins.rst
   Snoop pins kept off the snoop-filter ways
   ----------------------------------------------------------------------------

=======================================
Run record: snoop pins and the ways
=======================================

1. Failure
==========

With TRACKER_ENTRIES at 64, the snoop pins were first spread along the whole
north edge east of way 0. The four snoop-filter macros stand flush with that
edge, so pins above a way had no room to turn down. Global routing after
placement overflowed by 191 tracks, all at the north edge over the ways.

2. Fix
======

``place_pins`` excludes the top edge over each way and its halo, so the
snoop pins stand over the two channels between the ways and over the snoop
port column at the east end.

3. Result
=========

The table compares the run before and after the change.

=================  ===========  ==========
Figure             Before       After
=================  ===========  ==========
Overflow (tracks)  191          25
Setup at SS (ps)   +63          +111
=================  ===========  ==========

The setup gain comes from the shorter snoop input and output paths, which
no longer detour round the ways.
