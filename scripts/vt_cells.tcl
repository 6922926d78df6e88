# ----------------------------------------------------------------------------
# vt_cells.tcl
# Leakage and worst path of every cell, one corner
# ----------------------------------------------------------------------------
# Environment: ODB, SPEF, CORNER, REPORT. The session times the functional
# mode with the clocks propagated.

source flow/stage.tcl

proc fail {message} {
    puts "vt_cells: FAIL $message"
    exit 1
}

foreach name {ODB SPEF CORNER REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ODB SPEF} {
    if {![file readable $::env($name)]} { fail "missing $::env($name)" }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} { fail "unknown corner $corner" }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_kit $corner
read_db $::env(ODB)
read_constraints func
read_spef $::env(SPEF)
report_power -digits 6

# ----------------------------------------------------------------------------
# Worst path through a cell
# ----------------------------------------------------------------------------

# The pin of least setup slack off the clock network, and that slack in ps.
# Clock buffers and gate outputs carry only clock paths and give none.
proc worst_pin {inst} {
    set worst ""
    set least ""
    set clock 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            if {[get_property $pin direction] eq "output"} { set clock 1 }
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || [string is alpha $slack]} continue
        if {$least eq "" || $slack < $least} {
            set least $slack
            set worst $pin
        }
    }
    return [list $clock $worst $least]
}

proc worst_path {pin} {
    lindex [find_timing_paths -path_delay max -through $pin] 0
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Paths are traced for LVT logic only, since the report places those cells.
set out [open $::env(REPORT).part w]
puts $out [join {instance master leakage_w slack_ps clock start end} \t]
set cells 0
set traced 0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
    set slack -
    set clock 0
    set start -
    set end -
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [string match *_ASAP7_75t_* $master]} {
        lassign [worst_pin $inst] clock pin least
        if {$pin ne ""} {
            set slack [format %.1f $least]
            if {[string match *_ASAP7_75t_L $master]} {
                set path [worst_path $pin]
                if {$path ne ""} {
                    set start [get_full_name [get_property $path startpoint]]
                    set end [get_full_name [get_property $path endpoint]]
                    incr traced
                }
            }
        }
    }
    puts $out [join [list $name $master $leakage $slack $clock $start $end] \t]
    incr cells
}
close $out
file rename -force $::env(REPORT).part $::env(REPORT)

puts [format "vt_cells: %s %d cells, %d LVT paths traced, setup %.1f ps, report %s" $corner $cells $traced \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $::env(REPORT)]
