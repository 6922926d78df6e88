# ----------------------------------------------------------------------------
# hold_slacks.tcl
# Hold slack of every timed endpoint, one corner
# ----------------------------------------------------------------------------
# ODB, CORNER and REPORT are required. SPEF names extracted parasitics;
# without it the wires are estimated from the global routes.

source flow/settings.tcl

proc fail {message} {
    puts "hold_slacks: FAIL $message"
    exit 1
}

foreach name {ODB CORNER REPORT} {
    if {![info exists ::env($name)]} { fail "missing setting $name" }
}
if {![file readable $::env(ODB)]} { fail "missing $::env(ODB)" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [kit_libs $::env(CORNER)] { read_liberty $lib }
read_db $::env(ODB)

# Flow constraints, with the test ports free as in repair
set ::clock_tree_built 1
read_sdc $synth_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

if {[info exists ::env(SPEF)]} {
    if {![file readable $::env(SPEF)]} { fail "missing $::env(SPEF)" }
    read_spef $::env(SPEF)
    set source "extracted $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -global_routing
    set source "global routes"
}

set out [open $::env(REPORT) w]
puts $out "# hold slack in ps at $::env(CORNER), wires from $source"
set count 0
foreach pin [sta::endpoints] {
    set slack [sta::time_sta_ui [$pin slack min]]
    if {$slack > 1e6} continue
    puts $out [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
}
close $out
if {$count == 0} { fail "no timed endpoint" }
puts "hold_slacks: $count endpoints at $::env(CORNER) from $source"
