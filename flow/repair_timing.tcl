# ----------------------------------------------------------------------------
# repair_timing.tcl
# Design rules, setup and hold at the slow and fast corners
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage $build_dir/8_clock_tree.odb flow both
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold padding in RVT cells only
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}[tool_options repair_hold]
unset_dont_use $hold_dont_use
set_dont_use $dont_use

detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

save_stage 9_repair
