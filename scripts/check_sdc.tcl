# ----------------------------------------------------------------------------
# check_sdc.tcl
# Written constraints read back beside the hand-off netlist
# ----------------------------------------------------------------------------

source flow/stage.tcl
source scripts/sdc_counts.tcl

set failures {}
foreach name {SDC COUNTS NETLIST SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_sdc: FAIL missing $name"
        exit 1
    }
}
set sdc $::env(SDC)

# A hand-off SDC stands alone, so it may source nothing.
set in [open $sdc r]
set text [read $in]
close $in
foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend failures "sources another file: [string trim $line]"
}

set in [open $::env(COUNTS) r]
set expected [string trim [read $in]]
close $in

read_kit $report_corner
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
if {[catch {read_sdc $sdc} message]} {
    lappend failures "read_sdc stopped: $message"
} else {
    set found [sdc_counts]
    foreach {key value} $expected {
        if {![dict exists $found $key]} {
            lappend failures "$key not counted"
        } elseif {[dict get $found $key] ne $value} {
            lappend failures "$key [dict get $found $key], written session $value"
        }
    }
    puts "check_sdc: read back $found"
}

foreach failure $failures { puts "check_sdc: FAIL $sdc: $failure" }
if {[llength $failures]} { exit 1 }
puts "check_sdc: PASS $sdc"
