# ----------------------------------------------------------------------------
# port_path.tcl
# Worst fabric request path of a routed database
# ----------------------------------------------------------------------------
# Reads only: DATABASE, SPEF and OUT name the routed database, its
# parasitics and the report. One corner a session, from CORNER. A SPEF
# that is not there yet is extracted as the final timing does it.

source flow/stage.tcl
set corner $::env(CORNER)
set ::clock_tree_built 1

read_kit $corner
read_db $::env(DATABASE)
read_constraints func
if {![file readable $::env(SPEF)]} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
set ports [get_ports {fab_req_valid fab_req_hdr[*] fab_req_domain[*] fab_req_tid[*]}]

# ----------------------------------------------------------------------------
# Latest arrival at each fabric request output
# ----------------------------------------------------------------------------

# Arrival at the port from the edge at the clock port, with the late derate,
# which is the clock-to-output that the Liberty view gives at 20 ps and 4 fF.
set rows {}
foreach path_end [find_timing_paths -path_delay max -to $ports -group_path_count 1000 -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint]
    set register [get_full_name [get_property $launch instance]]
    set clock_pin [get_pins $register/CLK]
    set latency [get_property $clock_pin arrival_max_rise]
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    set port [get_full_name [get_property $path_end endpoint]]
    lappend rows [list $port $arrival $latency $register]
}
set rows [lsort -real -decreasing -index 1 $rows]

puts $out [format "%-20s %9s %9s %9s  %s" port arrival latency "to pin" "launching register"]
foreach row [lrange $rows 0 19] {
    lassign $row port arrival latency register
    puts $out [format "%-20s %9.1f %9.1f %9.1f  %s" $port $arrival $latency [expr {$arrival - $latency}] $register]
}

# ----------------------------------------------------------------------------
# Spread over the group
# ----------------------------------------------------------------------------

set latencies [lmap row $rows { lindex $row 2 }]
set drives [lmap row $rows { expr {[lindex $row 1] - [lindex $row 2]} }]
set count [llength $rows]
puts $out ""
puts $out [format "ports %d, latency %.1f to %.1f ps (mean %.1f), register to pin %.1f to %.1f ps (mean %.1f)" \
    $count [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / $count}] [tcl::mathfunc::min {*}$drives] \
    [tcl::mathfunc::max {*}$drives] [expr {[tcl::mathop::+ {*}$drives] / $count}]]

# ----------------------------------------------------------------------------
# Worst path in full
# ----------------------------------------------------------------------------

# The worst port of releases 1.1 and 1.2 are shown in both, so that one
# path can be followed from one layout to the other.
close $out
set worst [lindex $rows 0 0]
foreach port [lsort -unique [list $worst {fab_req_hdr[113]} {fab_req_hdr[119]}]] {
    report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded \
        -fields {slew capacitance fanout input_pins} -digits 1 >> $::env(OUT)
}

puts [format "port_path: %s worst %s at %.1f ps" $corner $worst [lindex $rows 0 1]]
