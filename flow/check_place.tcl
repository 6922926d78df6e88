# ----------------------------------------------------------------------------
# check_place.tcl
# Constraint, placement and supply checks of the placed design
# ----------------------------------------------------------------------------

source flow/stage.tcl
set mode [report_mode]
open_stage $build_dir/7_detail_place.odb $mode

set reports $build_dir/reports
file mkdir $reports
set out [open $reports/place_checks_$mode.txt w]
set faults 0

proc verdict {name problems} {
    global out faults
    if {$problems eq ""} {
        puts $out "pass  $name"
    } else {
        puts $out "FAIL  $name"
        puts $out $problems
        incr faults
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every endpoint timed, every register clocked by exactly one clock, no loop.
# The asynchronous resets have no input delay and are timed by their
# set_max_delay alone, so they and the first stages behind them pass when a
# path to them is reported.
proc bounded {pin} {
    with_output_to_variable paths { report_checks -to $pin -path_delay max -format end }
    return [regexp {max_delay} $paths]
}

with_output_to_variable setup { check_setup -verbose }
set problems {}
set heading ""
foreach line [split $setup "\n"] {
    if {[string match Warning:* $line]} {
        set heading $line
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*input ports missing set_input_delay*" $heading] && $name in {rst_n ring_rst_n}} continue
    if {[string match "*unconstrained endpoints*" $heading] && [bounded $name]} continue
    lappend problems "$heading $name"
}
verdict "check_setup $mode" [join $problems "\n"]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

with_output_to_variable legal { check_placement -verbose }
set placement_faults [lsearch -all -inline -regexp [split $legal "\n"] {DPL-0[0-9]+|violation|overlap}]
verdict "check_placement" [join $placement_faults "\n"]

set macro_faults {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_faults "[$inst getName] stands in [$inst getOrient]"
    }
}
verdict "macros fixed in R0 or MY" [join $macro_faults "\n"]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set supply_faults {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
verdict "supply pins connected" [join [lrange $supply_faults 0 19] "\n"]

foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict "power grid $net" [expr {$grid_ok ? "" : $message}]
}

close $out
puts "check_place: $mode, $faults failed, see $reports/place_checks_$mode.txt"
if {$faults} { exit 1 }
