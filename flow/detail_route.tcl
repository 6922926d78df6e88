# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing of the global routes
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage $build_dir/10_global_route.odb flow both

set reports $build_dir/reports
file mkdir $reports

set_routing_layers -clock [join $clock_layers -]
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

check_antennas

save_stage 11_detail_route
