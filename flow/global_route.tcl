# ----------------------------------------------------------------------------
# global_route.tcl
# Global routing, timing on its wires and antenna repair
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage $build_dir/9_repair.odb flow both

set reports $build_dir/reports
file mkdir $reports

foreach {layer share} $route_adjustment {
    set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -clock [join $clock_layers -]

global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}[tool_options repair_hold]
unset_dont_use $hold_dont_use
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -ratio_margin $antenna_margin
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_design_area

save_stage 10_global_route
