# ----------------------------------------------------------------------------
# handoff.tcl
# Abstract, timing model and constraints of one corner
# ----------------------------------------------------------------------------

source flow/stage.tcl
set corner $::env(CORNER)
set handoff $build_dir/handoff
file mkdir $handoff
set ::clock_tree_built 1

read_kit $corner
read_db $build_dir/12_final.odb

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from a copy of the SDC without set_driving_cell.
set in [open constraints/dap_func.sdc r]
set text [read $in]
close $in
set model_sdc $build_dir/views/dap_func_model.sdc
set out [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $out
read_sdc $model_sdc

set spef $build_dir/views/$design.$corner.spef
if {![file readable $spef]} {
    puts stderr "handoff: missing $spef"
    exit 1
}
read_spef $spef

write_timing_model -library_name ${design}_$corner $handoff/$design.$corner.lib
file copy -force $spef $handoff/$design.$corner.spef

# Corner-free views, from the slow session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    write_sdc $handoff/$design.sdc
}
