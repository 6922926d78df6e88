# ----------------------------------------------------------------------------
# report_final.tcl
# Timing of the routed design on extracted wires, one corner
# ----------------------------------------------------------------------------

source flow/stage.tcl
set mode [report_mode]
set corner $::env(CORNER)
set ::clock_tree_built 1

read_kit $corner
read_db $build_dir/12_final.odb
read_constraints $mode

# The functional session of each corner extracts and writes its SPEF, and
# the shift session reads it.
set views $build_dir/views
set spef $views/$design.$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    file mkdir $views
    write_spef $spef
} elseif {![file readable $spef]} {
    puts stderr "report_final: missing $spef"
    exit 1
}
read_spef $spef

set reports $build_dir/reports
file mkdir $reports
set out $reports/final_timing_${mode}_$corner.rpt

report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $out
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out
report_clock_skew -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out
report_design_area >> $out

puts [format "report_final: %-5s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
