# ----------------------------------------------------------------------------
# clock_skew.tcl
# Insertion delay, skew and utilization, one mode and corner
# ----------------------------------------------------------------------------
# Environment: MODE, CORNER, SDC, REPORT, and either ODB with SPEF or
# NETLIST (unplaced, pin loads only).

source flow/settings.tcl

proc fail {message} {
    puts "clock_skew: FAIL $message"
    exit 1
}

foreach name {MODE CORNER SDC REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
if {![file readable $sdc]} { fail "missing $sdc" }

source scripts/clock_network.tcl

# ----------------------------------------------------------------------------
# Arrival at the sinks by clock
# ----------------------------------------------------------------------------

# A sink on the port's own net has no tree above it, and a clock without
# sinks was not found at all: either fails.
set out [open $::env(REPORT) w]
puts $out [format "%-9s %-6s %-5s %7s %9s %9s %9s %8s" clock mode corner sinks "min ps" "mean ps" "max ps" "skew ps"]
set faults 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set untreed 0
    foreach pin_name $sinks {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} continue
        lappend arrivals [get_property $pin arrival_max_rise]
        if {[llength [[[sta::sta_to_db_pin $pin] getNet] getBTerms]] > 0} { incr untreed }
    }
    if {[llength $arrivals] == 0} {
        puts $out "$name: no sinks"
        puts "clock_skew: $name has no sinks"
        incr faults
        continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "%-9s %-6s %-5s %7d %9.1f %9.1f %9.1f %8.1f" $name $mode $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    puts [format "clock_skew: %-9s %-5s %s %6d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $name $mode $corner [llength $arrivals] $low $high [expr {$high - $low}]]
    if {$untreed > 0} {
        puts "clock_skew: $name reaches $untreed sinks straight from its port, with no tree"
        incr faults
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, fill and decap left out, taps counted
if {[info exists ::env(ODB)]} {
    set units [[block] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set share [expr {100.0 * ($cells + $macros) / $core_area}]
    puts $out [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $share $cells $macros $core_area]
    puts [format "clock_skew: utilization %.1f%%" $share]
}
close $out

if {$faults} {
    puts "clock_skew: FAIL $faults clocks"
    exit 1
}
