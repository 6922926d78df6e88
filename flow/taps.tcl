# ----------------------------------------------------------------------------
# taps.tcl
# Row cutting round the macros, well taps and end caps
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/1_floorplan.odb

# The halo cuts the rows round each macro, which keeps cells out of it.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage 2_taps
