# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final database and netlist
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
open_stage $build_dir/12_eco.odb flow both

set reports $build_dir/reports
file mkdir $reports

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 12_final
file copy -force $build_dir/12_final.def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
