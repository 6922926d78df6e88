# ----------------------------------------------------------------------------
# clock_slew.tcl
# Slew at every clock network pin, one mode and corner
# ----------------------------------------------------------------------------
# Environment: MODE, CORNER, SDC, REPORT, and either ODB with SPEF or
# NETLIST (unplaced, pin loads only).

source flow/settings.tcl

proc fail {message} {
    puts "clock_slew: FAIL $message"
    exit 1
}

foreach name {MODE CORNER SDC REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)

# ----------------------------------------------------------------------------
# Limit
# ----------------------------------------------------------------------------

# The SDC's clock-path limit binds at every corner and mode. An SDC without
# one is held to the sign-off clocks limit of 60 ps, at every corner too.
if {![file readable $sdc]} { fail "missing $sdc" }
set in [open $sdc r]
set text [read $in]
close $in
set limit 60.0
set source "no set_max_transition -clock_path in $sdc, sign-off clocks limit"
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $line -> value]} {
        set limit $value
        set source "set_max_transition -clock_path in $sdc"
    }
}

source scripts/clock_network.tcl

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set rows {}
set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "pin $name is unknown to the timer" }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > $limit} {
        incr over
        lappend rows [format "%-70s %8.1f" $name $slew]
    }
}

set out [open $::env(REPORT) w]
puts $out "mode $mode  corner $corner  pins [llength $pins]"
puts $out "limit $limit ps ($source)"
puts $out [format "worst %.1f ps at %s" $worst $worst_pin]
puts $out "over the limit: $over"
foreach row [lrange $rows 0 199] { puts $out $row }
close $out

set verdict [expr {$over > 0 ? "FAIL" : "pass"}]
puts [format "clock_slew: %s %-5s %s %d pins, worst %.1f ps at %s, %d over %.0f ps" \
    $verdict $mode $corner [llength $pins] $worst $worst_pin $over $limit]
if {$verdict eq "FAIL"} { exit 1 }
