# ----------------------------------------------------------------------------
# pnr_hooks.tcl
# laypnr's own options, by flow step
# ----------------------------------------------------------------------------
# Sourced by flow/stage.tcl after the settings, through PNR_HOOKS.

# Clock tree: slew aim at the register pins, a bound on skew, and copies of
# clock gates where one gate drives too many registers for the slew limit.
set tool_options(clock_tree) [list \
    -max_sink_slew $clock_sink_slew \
    -max_skew $clock_max_skew \
    -clone_clock_gates]

# Hold repair in the flow pads only the ends that miss the margin. By
# default it also pads ends that meet it narrowly, which the margin already
# covers.
set tool_options(repair_hold) [list -hold_missed_only]

# ECO on the routed layout: repair moves no cell that it does not change and
# never places the die again. Hold repair pads only the ends that miss the
# margin, because by default it also pads the ends that meet it narrowly.
set tool_options(eco_setup) [list -skip_cell_moves -skip_placing_again]
set tool_options(eco_hold)  [list -skip_cell_moves -skip_placing_again -hold_missed_only]

# Where the settings put hold first, the ECO's hold repair may break setup
# to cure an end that misses hold, though not to gain more than the aim.
if {[info exists hold_over_setup] && $hold_over_setup} {
    lappend tool_options(eco_hold) -allow_setup_violations
}
