# ----------------------------------------------------------------------------
# unit_timing.tcl
# Placed setup slack grouped by unit
# ----------------------------------------------------------------------------
# Environment: MODE, REPORT, and optionally ODB (default the placed
# database), WINDOW (ps above zero to count, default 250) and LIMIT (worst
# paths listed per group, default 8).

source flow/stage.tcl

set mode   [report_mode]
set report $::env(REPORT)
set odb    [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/7_detail_place.odb"}]
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 250}]
set limit  [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 8}]
if {[file tail $odb] ne "7_detail_place.odb"} { set ::clock_tree_built 1 }

open_stage $odb $mode
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# A register or macro pin is named by its unit and the register's base name
# (u_tracker.g_entry[3].busy_q becomes u_tracker and g_entry[*].busy_q). A
# port stands as its bus.
proc unit_of {name} {
    if {[string first / $name] < 0} { return ports }
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set cell [string trimleft $cell "\\"]
    set parts [split $cell .]
    if {[llength $parts] == 1} { return top }
    return [lindex $parts 0]
}

proc group_of {name} {
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {[*]} bus
        return $bus
    }
    set cell [string trimleft [string range $name 0 [expr {[string last / $name] - 1}]] "\\"]
    regsub {\$.*$} $cell {} cell
    regsub -all {\[\d+\]} $cell {[*]} cell
    set parts [split $cell .]
    if {[llength $parts] > 1} { set parts [lrange $parts 1 end] }
    return [join $parts .]
}

proc histogram_line {slacks} {
    set bins {-100 -75 -50 -25 0 25 50 100 150 250}
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    foreach slack $slacks {
        set index 0
        foreach bin $bins {
            if {$slack < $bin} break
            incr index
        }
        lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Ends within the window
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -slack_max $window \
              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $ends {
    set end   [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    lappend rows [list $slack $end $start]
}

set out [open $report w]
puts $out [format "Placed setup slack by unit, mode %s, corner %s, %s" $mode $report_corner [file tail $odb]]
puts $out [format "Worst %.1f ps, TNS %.1f ps, %d ends within %d ps, %d failing" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [llength $rows] $window [llength [lsearch -all -inline -index 0 -real -regexp $rows {^-}]]]
puts $out "Histogram bins in ps: <-100 -100 -75 -50 -25 0 25 50 100 150 >=250"
puts $out ""

# ----------------------------------------------------------------------------
# By end unit
# ----------------------------------------------------------------------------

set by_unit {}
foreach row $rows {
    lassign $row slack end start
    dict lappend by_unit [unit_of $end] $row
}
puts $out [format "%-16s %6s %6s %9s %10s   %s" unit ends fail "worst ps" "TNS ps" histogram]
set units [lsort [dict keys $by_unit]]
set units [lsort -command {apply {{a b} {
    upvar 1 by_unit by_unit
    expr {[lindex [dict get $by_unit $a] 0 0] < [lindex [dict get $by_unit $b] 0 0] ? -1 : 1}
}}} $units]
foreach unit $units {
    set slacks [lmap row [dict get $by_unit $unit] { lindex $row 0 }]
    set failing [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    puts $out [format "%-16s %6d %6d %9.1f %10.1f   %s" $unit [llength $slacks] [llength $failing] \
        [tcl::mathfunc::min {*}$slacks] [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}] \
        [histogram_line $slacks]]
}

# ----------------------------------------------------------------------------
# By end group and start unit
# ----------------------------------------------------------------------------

puts $out ""
puts $out "Worst end groups, with the units that start their paths"
set by_group {}
foreach row $rows {
    lassign $row slack end start
    dict lappend by_group "[unit_of $end] [group_of $end]" $row
}
set groups [lsort -real -index 1 [lmap {key items} $by_group { list $key [lindex $items 0 0] }]]
foreach item [lrange $groups 0 59] {
    set key [lindex $item 0]
    set items [dict get $by_group $key]
    set starts {}
    foreach row $items { dict incr starts "[unit_of [lindex $row 2]] [group_of [lindex $row 2]]" }
    set first [lrange [lsort -integer -decreasing -stride 2 -index 1 $starts] 0 5]
    puts $out [format "  %8.1f %5d  %s" [lindex $item 1] [llength $items] $key]
    foreach {start count} $first { puts $out [format "  %14d  from %s" $count $start] }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

puts $out ""
puts $out "Worst paths of the worst groups"
foreach item [lrange $groups 0 [expr {$limit - 1}]] {
    set end [lindex [dict get $by_group [lindex $item 0]] 0 1]
    puts $out ""
    set object [get_pins -quiet $end]
    if {$object eq ""} { set object [get_ports $end] }
    with_output_to_variable path { report_checks -to $object -path_delay max -fields {fanout cap slew} -digits 1 }
    puts $out $path
}
close $out
puts [format "unit_timing: %s %d ends within %d ps, worst %.1f ps, report %s" $mode [llength $rows] $window \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $report]
