# ----------------------------------------------------------------------------
# report_place.tcl
# Timing of the placed design at SS
# ----------------------------------------------------------------------------

source flow/stage.tcl
set mode [report_mode]
open_stage $build_dir/7_detail_place.odb $mode
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports
set out $reports/place_timing_$mode.rpt

report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 40 -format end -digits 1 >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_design_area >> $out

puts [format "report_place: %-5s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
