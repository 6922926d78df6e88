# ----------------------------------------------------------------------------
# handoff.tcl
# Timing model and parasitics of one corner
# ----------------------------------------------------------------------------

source flow/stage.tcl
set corner $::env(CORNER)
set handoff $build_dir/handoff
file mkdir $handoff
set ::clock_tree_built 1

read_kit $corner
read_db $build_dir/12_final.odb

set spef $build_dir/views/$design.$corner.spef
if {![file readable $spef]} {
    puts stderr "handoff: missing $spef"
    exit 1
}
read_spef $spef

# write_timing_model counts the driving cell of the clock port into every
# arc, so the model is written from a copy of the SDC without set_driving_cell.
set in [open constraints/dap_func.sdc r]
set text [read $in]
close $in
set model_sdc $build_dir/views/dap_func_model.$corner.sdc
set out [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $out
read_sdc $model_sdc

write_timing_model -library_name ${design}_$corner $handoff/$design.$corner.lib

# file copy keeps the time of the source, which make reads as out of date.
file copy -force $spef $handoff/$design.$corner.spef
file mtime $handoff/$design.$corner.spef [clock seconds]

# ----------------------------------------------------------------------------
# Port paths through the macros
# ----------------------------------------------------------------------------

# The fakeram views are typical only. A port arc rests on them only where a
# port path starts or ends at a macro pin, and these are counted here.
set macro_pins {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins {*}[get_pins [$inst getName]/*] }
}
set into [find_timing_paths -from [all_inputs] -to $macro_pins -path_delay min_max \
              -group_path_count 100000 -endpoint_path_count 1]
set out_of [find_timing_paths -from $macro_pins -to [all_outputs] -path_delay min_max \
                -group_path_count 100000 -endpoint_path_count 1]
puts "handoff: $corner [llength $into] port paths end at a macro pin, [llength $out_of] start at one"
