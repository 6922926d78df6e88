# ----------------------------------------------------------------------------
# global_place.tcl
# Timing- and routability-driven global placement
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/4_scan_swap.odb

global_placement -timing_driven -routability_driven -density $place_density

save_stage 5_global_place
