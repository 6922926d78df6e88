..
   ----------------------------------------------------------------------------
   runs.rst
   Layout runs of the partitioner
   ----------------------------------------------------------------------------

=====================
Layout runs of dap
=====================

1. Runs
=======

Each run below went from the netlist of its RTL state to the stage named.
Slack is at SS for setup and at FF for hold, in ps. Placement runs are timed
with ideal clocks, routed runs on extracted wires, by sign-off where the
source says so and by the flow's own final timing otherwise. Overflow is in
global-route tracks after the router's extra passes, DRC is the detailed
router's violation count, and utilization counts cells, taps and macros over
the core. A dash marks a figure that the run did not measure.

=================  ================  ==========  ======  =====  =====  ========  ===  ===========  =================
Run                RTL state         Stage       WNS     TNS    Hold   Overflow  DRC  Utilization  Source
=================  ================  ==========  ======  =====  =====  ========  ===  ===========  =================
place_te48         tracker 48        placement   +78     0      —      —         —    —            flow
place_te56         tracker 56        placement   +48     0      —      —         —    —            flow
place_te64         tracker 64        placement   +63     0      —      191       —    —            flow
place_snoop_pins   tracker 64        placement   +111    0      +20.6  25        —    53.9%        flow
route1             tracker 48        GDS         +60.0   0      +9.2   0         0    59%          sign-off
route2             tracker 48        GDS         +38.5   0      +10.2  0         0    —            flow
route3             tracker 48        sign-off    +36.7   0      +12.5  0         0    58.6%        sign-off
route5             tracker 48        GDS         +60.9   0      +8.7   0         0    58.8%        flow
final              7194b3c           sign-off    +77.8   0      +7.6   0         0    58.8%        sign-off
final_clone        1ab845f           sign-off    +77.8   0      +7.6   0         0    58.8%        sign-off
final_e982768      e982768           sign-off    +77.8   0      +7.6   0         0    58.8%        sign-off
eco_pass           7d423c3           ECO         +61.1   0      +8.6   —         —    58.8%        flow
eco_trial          7d423c3           ECO         +6.8    0      +5.0   —         0    59.0%        flow
synth_tracker      tracker 64-80     synthesis   —       —      —      —         —    —            flow
place_te80         tracker 80        placement   +85.5   0      +19.6  —         —    54.0%        flow
route_te80_base    tracker 80        GDS         +109.6  0      +6.8   1         0    59%          flow
route_te80_chains  tracker 80        GDS         +64.5   0      +7.9   1         0    58%          flow
route_te80_margin  tracker 80        sign-off    +141.3  0      +3.5   —         0    58%          sign-off
route_te80_missed  4811baa           ECO, GDS    +54.4   0      +5.0   1         0    58%          flow
record_80          7867fc3           sign-off    +58.7   0      +2.1   1         0    58.0%        sign-off
release_first      7f4f0eb           sign-off    +58.7   0      +2.1   1         0    58.0%        sign-off
release            2c311e3           sign-off    +57.3   0      +4.9   1         0    58.0%        sign-off
eco11_unbuffered   1.1 patch         ECO, GDS    -550.1  —      +7.7   —         0    —            flow
eco11_place        1.1 patch         ECO, GDS    -29.3   —      +8.2   —         0    —            flow
eco11_groute       1.1 patch         sign-off    +66.7   0      +8.4   —         0    —            flow
eco11_cec          3c83bbc           sign-off    +68.5   0      +5.6   —         0    58.2%        sign-off
release_1_1        250a267           sign-off    +68.5   0      +5.6   —         0    58.2%        sign-off
eco12_repair       1.2 patch         ECO, GDS    -2.4    -3     +26.4  —         0    —            flow
eco12_gate         1.2 patch         ECO, GDS    -0.4    -1     +21.3  —         0    —            flow
eco12_lvt_pre      1.2 patch         ECO         —       —      —      —         69   —            flow
eco12_lvt_post     1.2 patch         ECO, GDS    +5.5    0      +21.3  —         0    —            flow
eco12_gate2        1.2 patch         ECO         —       —      —      —         66   —            flow
eco12_copies       3e04eec           sign-off    +25.7   0      +5.8   —         0    58.6%        sign-off
eco12_keep_flops   1.2 patch         ECO, GDS    +4.8    0      +22.2  —         0    —            flow
grade_t1           1.2 RTL, 1 GHz    GDS         -25.2   -1939  -19.2  —         0    —            flow
grade_t2           1.2 RTL, 1 GHz    GDS         -4.4    -48    -22.5  —         0    —            flow
grade_t4           grade 821daec     GDS         -0.2    -0.2   -17.3  —         0    —            flow
grade_t8           grade 821daec     GDS         +1.2    0      -20.1  —         0    —            flow
grade_t11          grade 821daec     GDS         -5.8    -156   -9.5   —         —    —            flow
grade_t12          grade 821daec     GDS         -47.3   -1944  +4.4   1         3    60%          flow
grade_signoff      grade 821daec     sign-off    -41.3   —      +1.6   1         4    60%          sign-off
grade_markers      grade 821daec     sign-off    -40.7   -1586  +1.6   1         0    60%          sign-off
grade_release      grade 0f7a940     sign-off    -19.6   -619   +3.0   1         0    59.6%        sign-off
grade_c1           grade 0f7a940     GDS         -5.1    -6     +4.3   —         0    —            flow
grade_c4           grade 0f7a940     GDS         +3.1    0      -0.4   —         0    —            flow
grade_c5           grade 0f7a940     GDS         +2.9    0      +3.5   —         0    —            flow
grade_c6           grade 0f7a940     GDS         +0.7    0      +3.9   —         0    —            flow
grade_c7           grade 0f7a940     GDS         -0.0    0      +4.5   —         0    —            flow
grade_lead         370533f           sign-off    +4.6    0      +1.8   —         0    59.5%        sign-off
grade_write1       grade 8ba8832     sign-off    -3.3    -13    —      —         0    —            sign-off
grade_write2       grade 2dd1fb8     sign-off    +6.5    0      +1.5   —         0    —            sign-off
eco3_trial         1.3 RTL, 239701c  ECO         —       —      —      —         105  —            flow
eco3_first         1.3 RTL, 4f40f0b  GDS         +69.3   0      +8.2   —         0    —            flow
release_1_3        1.3 RTL, 12e1907  sign-off    +56.3   0      +6.9   —         0    57.6%        sign-off
clone_1_3          1.3 RTL, d19bdc2  sign-off    +56.3   0      +6.9   —         0    57.6%        sign-off
=================  ================  ==========  ======  =====  =====  ========  ===  ===========  =================

The ECO runs start from the routed layout of the sign-off build. eco_pass is
the stage in ``make final``, which found nothing to mend and passed the
layout through. eco_trial repaired a scratch copy against tightened
constraints, so its slack is not comparable with the other rows.

The runs at 80 tracker entries go with the run records synth_tracker and
hold_buffers. Their overflow is what global routing left on one gcell edge
after its extra passes, which detailed routing resolved. route_te80_margin
was judged by the timing and layout groups of the sign-off command alone.
record_80 is the run with ``--record`` in a fresh clone and release_first
the first release run, which rebuilt the same layout. release is the
release run after the ECO stage was given its 8 ps hold aim.

The eco11 runs and release_1_1 go with the run record eco_function. They
start from the routed database of release 1.0 and apply the functional
patch of release 1.1, the first three with earlier forms of the patch
script and of the RTL patch, which had no contention rule. Their slack is
the flow's own after the ECO stage. eco11_groute met timing but failed the
sign-off equivalence check, and eco11_cec is the first patch proved equal,
in the working build. release_1_1 is the release run of release 1.1 in a
fresh clone.

The grade runs lay out the 1 GHz grade afresh in the die and pins of
release 1.2 (``make grade-final``), first on the RTL of release 1.2 and
then on the grade's RTL, and go with the run record grade_snoop_window.
Their slack is the flow's own final timing at 1.0 ns. grade_t12 is the
layout kept for the grade's sign-off, and grade_signoff its first sign-off
run, whose DRC count is the routing check's. grade_markers is the same
layout with the routing markers cleared by the ECO stage (commit 7b893c1),
judged by the layout and timing checks alone. grade_release is the layout
of the grade's final sources (write queue reads bounded, RV-49) with the
settings of grade_markers, signed off with ``--record`` in the working
build.

The grade_c runs clock the grade's snoop capture registers ahead of the
tree and go with the run record grade_capture_lead, which also gives c2
and c3, whose layouts were dropped. Their slack is the flow's own final
timing. grade_lead is the layout of trial c8 (c6 with the sink slew aim
kept by both steps), built by ``make grade-final`` in the working build and
signed off there with ``--record``.

The eco3 runs and release_1_3 go with the run record release_1_3.
eco3_trial is the ECO on the routed database of release 1.2, stopped in
its functional stage with 105 routing markers left after three router
calls. eco3_first is the first fresh layout of release 1.3, whose die and
pins the release's floorplan placed anew, and release_1_3 the layout with
the die and pins of release 1.2, signed off with ``--record``. clone_1_3
is the same layout rebuilt in a fresh clone and signed off there.

The grade_write runs lay out the grade with the due queued write of
release 1.3 and go with the run record grade_due_write. grade_write1 was
judged by the sign-off command's slack check alone, and grade_write2, with
capture groups of fewer than seven registers joined to a larger one, by a
whole sign-off run in the working build.

The RTL took bug fixes between the routed runs, each one rebuilt by the
content stamps from synthesis on, so slack moves from run to run by more
than the layout changes alone explain.

2. Records
==========

The runs that decided something have records of their own:

- ``place_tracker.rst``: tracker size against placed timing (48, 56, 64).
- ``place_snoop_pins.rst``: snoop pins kept off the tops of the ways.
- ``route1_macro_clock.rst``: fakeram clock pins on leaf nets broke the
  clock slew and port skew limits.
- ``route2_macro_buffer.rst``: BUFx4 macro clock buffers still too slow.
- ``route3_signoff.rst``: first whole sign-off run.
- ``route5_macro_leaf.rst``: macro clock buffers beside true leaf buffers.
- ``final_signoff.rst``: sign-off run of the block from a clean build.
- ``eco_trial.rst``: repair path of the ECO stage on a scratch copy.
- ``synth_tracker.rst``: tracker size set from the synthesized cell count,
  and placement at 80 entries.
- ``hold_buffers.rst``: hold buffers by path class, cut at their cause.
- ``release.rst``: release 1.0, sign-off and release run from a fresh clone,
  with the ECO stage's repair of the routed residue.
- ``walk_share.rst``: the walk's share of filter slots under a snoop every
  cycle on the released and the patched RTL, and the random-start seeds.
- ``mutant_proof.rst``: mutant 30 of the filter proved equivalent.
- ``eco_function.rst``: the functional ECO of release 1.1 on the routed
  database of release 1.0, with its trials.
- ``release_1_1.rst``: release 1.1, sign-off and release runs of both
  configurations from a fresh clone.
- ``slot_shares.rst``: the walk's, the updates' and the ring's figures of
  release 1.2 on the RTL of releases 1.2 and 1.1.
- ``arbiter_proof.rst``: bounds of the slot arbiter of release 1.2 proved,
  and the faults that the first proofs found.
- ``eco2_function.rst``: the functional ECO of release 1.2 on the routed
  database of release 1.1, with its trials.
- ``release_1_2.rst``: release 1.2, sign-off runs of the three
  configurations in working builds and fresh clones, of the first layout
  (clock slew over its limit) and of the final one.
- ``grade_snoop_window.rst``: the 1 GHz grade's snoop capture registers,
  whose hold at FF and setup at SS do not fit in the 150 ps that the
  budget leaves, with the clock tree, threshold and repair trials.
- ``grade_capture_lead.rst``: the 1 GHz grade's snoop capture registers
  clocked ahead of the tree, and the ECO's sizing of their paths, which
  closed setup at SS.
- ``release_2_0.rst``: the sign-off run with ``--record`` of the 1 GHz grade, its
  own checks and hand-off, and the rebuilds of releases 1.0, 1.1 and 1.2.
- ``grade_signoff.rst``: the first sign-off run of the 1 GHz grade's layout,
  with its figures beside those of release 1.2.
- ``release_1_3.rst``: release 1.3, the due queued write, the ECO tried on
  release 1.2, the new layout and its sign-off.
- ``grade_due_write.rst``: the 1 GHz grade laid out again with the due
  queued write, the capture group that got no clock lead, and the fix.
- ``grade_rtl.rst``: bench runs of the 1 GHz grade's sources, the cause of
  the snoop_storm set-up failure at 1.0 ns, the copy of that run with the
  move's register write beside the walk's watch and the function checks on
  it, the ring wait proof and the diagnostic mutant runs.
