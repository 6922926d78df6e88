# ----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, design-rule repair and legal placement
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/6_scan_stitch.odb

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

save_stage 7_detail_place
write_verilog $build_dir/7_detail_place.v
