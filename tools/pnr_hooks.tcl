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
