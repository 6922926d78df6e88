# ----------------------------------------------------------------------------
# clock_network.tcl
# Design loading and clock network walk for the clock scripts
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [kit_libs $corner] { read_liberty $lib }
set ::clock_tree_built 1
if {[info exists ::env(ODB)]} {
    if {![file readable $::env(ODB)]} { fail "missing $::env(ODB)" }
    if {![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]} { fail "missing parasitics for $::env(ODB)" }
    read_db $::env(ODB)
    read_sdc $sdc
    read_spef $::env(SPEF)
} elseif {[info exists ::env(NETLIST)]} {
    if {![file readable $::env(NETLIST)]} { fail "missing $::env(NETLIST)" }
    read_verilog $::env(NETLIST)
    link_design $design
    read_sdc $sdc
} else {
    fail "neither ODB nor NETLIST is set"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# From each clock port through buffers, inverters and clock gates. Every
# input on the way and every driver output is a clock network pin, and the
# inputs where the walk ends are the sinks (register and macro clock pins).
proc block {} { return [[[ord::get_db] getChip] getBlock] }

set pins {}
set sinks {}
set queue {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set bterm [[block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL"} continue
        lappend queue [$bterm getNet]
    }
}
if {[llength $queue] == 0} { fail "no clock source port in the design" }

set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        lappend pins $pin_name
        if {[$iterm isOutputSignal]} continue
        set through {}
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set through [$inst findITerm Y]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set through [$inst findITerm GCLK]
        }
        if {$through ne "" && $through ne "NULL"} {
            lappend queue [$through getNet]
        } else {
            lappend sinks $pin_name
        }
    }
}

