=============================================================
dap device-assignment partitioner: threshold voltage report
=============================================================

.. sectnum::
   :suffix: .

Library set
===========

The hub is made without the SLVT implant mask, to cut mask cost. No SLVT
instance may therefore appear in any netlist of ``dap`` or in its routed
database, and RVT cells must stay at least 30% of the logic instances for
the hub's standby budget.

The set-up script ``flow/setup_kit.tcl`` builds the library set from the
installed ASAP7 kit with two thresholds only. It copies the Liberty views of
the AO, INVBUF, OA, SIMPLE and SEQ groups at SS, TT and FF for RVT and LVT,
the two matching cell LEF files and the fakeram macro views. It then reads
every cell name back from the copied files and stops on any name that does
not end in ``_R`` or ``_L``. Because the SLVT and SRAM-threshold views never
enter the set, neither synthesis nor any repair or clock tree step can pick
them. The flow's don't-use list bars ``*_ASAP7_75t_SL`` and
``*_ASAP7_75t_SRAM`` again, so that a library set built by other means is
still held to the rule. The thresholds of the set are shown below.

=========  ==========  ==================================================
Threshold  In the set  Use in the flow
=========  ==========  ==================================================
RVT        yes         Every step, and the only choice for hold padding
LVT        yes         Chosen by synthesis and repair where timing needs it
SLVT       no          No implant mask on the hub
SRAM       no          Left out together with SLVT
=========  ==========  ==================================================

Fill beside an LVT cell is LVT, so that the LVT implant runs on without a
break. The shares below count logic instances only. Fill, taps, decaps and
the seven macros are left out, and the cell area is the LEF SIZE of each
master.

SLVT instances
==============

No netlist of the release run of commit 2c311e3 holds an SLVT or
SRAM-threshold instance, and neither do its routed DEF and routed database,
as the table shows. The counts include fill, taps and
decaps. The routed database is read in the timing session of section 4.

============================  ==============  ====  ==============
Source                        Standard cells  SLVT  SRAM threshold
============================  ==============  ====  ==============
synthesized                           50,491     0               0
placed                                60,949     0               0
routed                               142,369     0               0
routed DEF                           142,369     0               0
routed database (SS session)         142,369     0               0
============================  ==============  ====  ==============

RVT and LVT shares
==================

The logic instances of the release run of commit 2c311e3 divide as follows.
RVT is at least 93.9% at every stage, against the floor of 30%.

============================  ===========  ======  =====  =====  =====  =====
Source                        Logic cells  RVT     LVT    RVT %  LVT %  Floor
============================  ===========  ======  =====  =====  =====  =====
synthesized                        50,491  47,777  2,714   94.6    5.4    met
placed                             56,918  53,466  3,452   93.9    6.1    met
routed                             58,900  56,289  2,611   95.6    4.4    met
routed DEF                         58,900  56,289  2,611   95.6    4.4    met
routed database (SS session)       58,900  56,289  2,611   95.6    4.4    met
============================  ===========  ======  =====  =====  =====  =====

By cell area the same build gives the shares below, in um2. After synthesis
the LVT cells are smaller than the average cell, and after routing they are
larger, because the LVT cells that appear after placement are mostly clock
gates.

============================  ==========  ========  ========  =====  =====
Source                        Logic area  RVT area  LVT area  RVT %  LVT %
============================  ==========  ========  ========  =====  =====
synthesized                      6,581.8   6,371.6     210.2   96.8    3.2
placed                           7,913.4   7,593.8     319.7   96.0    4.0
routed                           8,375.0   7,949.8     425.2   94.9    5.1
routed DEF                       8,375.0   7,949.8     425.2   94.9    5.1
routed database (SS session)     8,375.0   7,949.8     425.2   94.9    5.1
============================  ==========  ========  ========  =====  =====

The LVT cells of each netlist of that build are of the kinds below.
Synthesis uses LVT almost only for combinational cells. The placement repair
adds LVT buffers, of which 170 are still LVT after routing. No clock gate is
LVT until after placement. The routed build has 788 LVT gates, among them
the copies that the clock tree step makes.

============================  =========  ===========  =======  =========  =====  =====
Source                        Registers  Clock gates  Buffers  Inverters  Other  LVT
============================  =========  ===========  =======  =========  =====  =====
synthesized                          52            0        9        688  1,965  2,714
placed                              153            0      553        693  2,053  3,452
routed                              144          788      170        324  1,185  2,611
routed DEF                          144          788      170        324  1,185  2,611
routed database (SS session)        144          788      170        324  1,185  2,611
============================  =========  ===========  =======  =========  =====  =====

Use of LVT cells
================

A timing session reads the routed database of the release run of commit
2c311e3, with its extracted parasitics at SS, in the functional mode with
propagated clocks. Its worst setup slack is 54.4 ps.
For every logic cell it takes the least setup slack over the pins off the
clock network, and for every LVT cell it finds the start and end of the
worst path through that pin.

Each LVT cell is placed in the first class that fits, in this order: clock
gates, clock buffers and inverters (an output on the clock network), hold
padding (cells that the hold repair names ``hold``), tie cells, paths that
start or end at a port, and register paths. Register paths include paths to
macro pins and to clock gate enables. A path is critical when its setup slack
at SS is under 125 ps, which is 10% of the core clock period. The column
"Via a macro" counts cells whose worst path starts or ends at a macro pin.

===========================  =====  =======  ========  =============  ===========  ==============
Path class                   Cells  Share %  Area um2  Leakage SS uW  Via a macro  Worst slack ps
===========================  =====  =======  ========  =============  ===========  ==============
register paths, critical       130      5.0      14.2            1.2            0           104.9
register paths, other        1,541     59.0     168.4           11.3          163           125.0
port paths, critical             1      0.0       0.1            0.0            0            54.4
port paths, other              136      5.2       8.4            0.5            0           162.7
clock gates                    788     30.2     233.3           31.8            0           111.1
clock buffers and inverters      0      0.0       0.0            0.0            0               -
hold padding                     4      0.2       0.3            0.0            4           824.0
tie cells                       11      0.4       0.5            0.0            0               -
untimed in functional mode       0      0.0       0.0            0.0            0               -
all LVT logic                2,611    100.0     425.2           44.9          167            54.4
===========================  =====  =======  ========  =============  ===========  ==============

Across all logic cells of the same session, LVT gathers on the critical
paths. Of the cells within 125 ps of a setup failure, 43.0% are LVT, against
2.5% to 7.4% in the wider slack bands, as the next table shows.

=============  ======  =====  =====
Slack ps       RVT     LVT    LVT %
=============  ======  =====  =====
below 125         176    133   43.0
125 to 250     14,685  1,167    7.4
250 to 500     27,074    977    3.5
500 and above  12,647    323    2.5
untimed         1,707     11    0.6
=============  ======  =====  =====

By unit, a cell counts in the unit of its own hierarchical name, and a clock
gate copy in the unit of the gate that it copies. An unnamed cell counts in
the unit of the register, gate or macro at the end of its worst path, or at
its start when the path ends at an output port. The one cell without a unit
is an unnamed tie cell. The units of the same session are listed below.

=================  =====  ===========  =========  =====  ========  ==============
Unit               Cells  Clock gates  Registers  Other  Critical  Worst slack ps
=================  =====  ===========  =========  =====  ========  ==============
u_snoop_filter       849          187          8    654        44           104.9
u_tracker            568          482          6     80         4           109.8
u_lookup             287           18          0    269         0           133.5
u_reassign           234            2          0    232        82           104.9
u_csr                167           27          0    140         0           131.7
u_ring_node          156           18          0    138         0         1,065.0
u_ring_cdc           155           20        125     10         0           171.9
u_egress              81            0          3     78         0           182.6
u_snoop_port          75           14          1     60         1            54.4
u_ingress             37           20          0     17         0           175.5
none                   1            0          0      1         0               -
u_reset_sync_core      1            0          1      0         0           192.5
=================  =====  ===========  =========  =====  ========  ==============

The critical register paths run from the snoop filter's state of the last
write (``last_same_set``, ``last_mask``) to the move engine's
``walk_bi_q`` registers and to the clock gate enables of the filter's write
queue. The one critical port path is a snoop request input into
``u_snoop_port``, which holds the worst slack of the block. These paths
are read from the cell report of the session.

Most LVT cells do not sit on critical paths. The 788 LVT clock gates are
30.2% of the LVT cells and give 31.8 uW of the 44.9 uW LVT leakage at SS,
and their enable slack is at least 111.1 ps. The 156 LVT cells of
``u_ring_node`` lie on ring clock paths with at least 1,065 ps of slack.

The clock buffers are all RVT, as the specification, section Clocking, scan
and threshold voltage, requires. 144 registers are LVT, 125 of them in
``u_ring_cdc``, and so are four hold buffers (BUFx2) on the write data of
the table macros. The hold repair cannot choose LVT buffers, so those four
were resized by a later repair, one of them by the ECO stage's slew repair.

Leakage
=======

Leakage is summed by threshold from three sources. The sign-off column is
the per-instance power of the sign-off power run on the same layout, which
read the SS libraries and the SS parasitics with the activity of the
workload run. The own columns come from the timing sessions at SS and
TT on the routed database of the release run of commit 2c311e3, with the
default activity of the session. The table gives cells and leakage in uW.

==================  =================  ==============  ============  =========  ============  =========
Cells               SS sign-off cells  SS sign-off uW  SS own cells  SS own uW  TT own cells  TT own uW
==================  =================  ==============  ============  =========  ============  =========
RVT logic                      56,289            84.0        56,289       80.5        56,289        5.9
LVT logic                       2,611            45.7         2,611       44.9         2,611        4.5
fill, taps, decaps             83,469             0.0        83,469        0.0        83,469        0.0
SRAM macros                         7           902.3             7      902.3             7      902.3
total                         142,376         1,032.0       142,376    1,027.7       142,376      912.7
==================  =================  ==============  ============  =========  ============  =========

On average an LVT cell leaks 9 to 16 times as much as an RVT cell, as the
next table shows for the same three sources. The 4.4% of logic cells that
are LVT in the routed build therefore give 35.8% of the logic leakage at SS
and 43.3% at TT.

===========  ======  ======  ==========  ==========
Source       RVT nW  LVT nW  LVT to RVT  LVT part %
===========  ======  ======  ==========  ==========
SS sign-off   1.492  17.511        11.7        35.3
SS own        1.430  17.200        12.0        35.8
TT own        0.105   1.721        16.4        43.3
===========  ======  ======  ==========  ==========

The macro leakage of 902.3 uW is the same at every corner, because the
fakeram views are typical only. It is an estimate, and it dominates every
total.

Runs and generated figures
==========================

Every table in sections 2 to 5 is generated by ``scripts/vt_split.py``
through ``make vt-split``, which first runs ``scripts/vt_cells.tcl`` at SS
and TT on the routed database for the leakage and worst path of every cell.
The worst slack of 54.4 ps is printed by that session. The paths named in
section 4 were read by hand from its cell report. ``make signoff`` runs
``make vt-split`` among the project's own checks, so the release run
regenerated them.

The steps run for this report are listed below.

======================  ==========================================================
Step                    Result
======================  ==========================================================
``make vt-split``       All tables above, PASS (no SLVT, RVT share above 30%)
``make vt-split-case``  FAIL on a netlist with a cut instance line, on a missing
                        netlist and on a missing database, as expected
======================  ==========================================================

By default ``SIGNOFF_POWER`` names the per-instance table that the
sign-off run leaves in the build folder.

The script fails with a FAIL line on a missing input, on a line of a
netlist, DEF, LEF or cell report that it cannot parse, on an SLVT or
SRAM-threshold instance, and on an RVT share under 30%.

The following was not run. No leakage was taken at FF. The path classes
were found in the functional mode at SS only, not in scan shift or at the
other corners. No run put the LVT cells back to RVT, so the 125 ps band marks
where LVT is likely to be needed, not where it is shown to be needed. The
own leakage columns use the session's default activity and not the workload
activity, which changes the leakage state of each cell a little. Slacks of paths that end at a macro rest on the typical
fakeram views with a 10% derate and are estimates, like the macro leakage.
