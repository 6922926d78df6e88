# ----------------------------------------------------------------------------
# sdc_counts.tcl
# Clocks, timed ports and worst slacks of a session
# ----------------------------------------------------------------------------

# A port counts as timed where a path with a finite slack starts or ends at
# it. Slacks are rounded to 0.1 ps.
proc sdc_counts {} {
    set clocks [llength [all_clocks]]
    set inputs 0
    foreach port [all_inputs] {
        set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} { incr inputs }
    }
    set outputs 0
    foreach port [all_outputs] {
        set paths [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} { incr outputs }
    }
    set setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    set hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    return [list clocks $clocks inputs $inputs outputs $outputs setup $setup hold $hold]
}
