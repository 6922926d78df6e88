# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Resolved constraints of one mode
# ----------------------------------------------------------------------------

source flow/stage.tcl
set mode [report_mode]
set handoff $build_dir/handoff
file mkdir $handoff $build_dir/views
set ::clock_tree_built 1

read_kit $report_corner
read_db $build_dir/12_final.odb

set spef $build_dir/views/$design.$report_corner.spef
if {![file readable $spef]} {
    puts stderr "handoff_sdc: missing $spef"
    exit 1
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read. The wires are read first, so that it
# is found on the extracted tree.
read_spef $spef
read_constraints $mode

# The written file names that register by its clock pin, and needs no helper.
set sdc $handoff/${design}_$mode.sdc
write_sdc -digits 4 $sdc

source scripts/sdc_counts.tcl
set counts [sdc_counts]
set out [open $build_dir/views/${design}_$mode.counts w]
puts $out $counts
close $out
puts "handoff_sdc: $mode $counts"
