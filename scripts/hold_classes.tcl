# ----------------------------------------------------------------------------
# hold_classes.tcl
# Hold buffers of a database by path class
# ----------------------------------------------------------------------------
# ODB names the database, REPORT the output. With CORNER set, the worst hold
# slack behind each class is timed in the flow's constraints at that corner.

source flow/settings.tcl

proc fail {message} {
    puts "hold_classes: FAIL $message"
    exit 1
}

foreach name {ODB REPORT} {
    if {![info exists ::env($name)]} { fail "missing setting $name" }
}
if {![file readable $::env(ODB)]} { fail "missing $::env(ODB)" }

set corner ""
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$corner ne ""} {
    foreach lib [kit_libs $corner] { read_liberty $lib }
}
read_db $::env(ODB)
set block [[[ord::get_db] getChip] getBlock]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Sinks behind a hold buffer, through further hold buffers
proc sinks_of {inst} {
    set sinks {}
    set nets [list [output_net $inst]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] { lappend sinks [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend nets [output_net $load]
            } else {
                lappend sinks [list pin $iterm]
            }
        }
    }
    return $sinks
}

# Start of the path ahead of a chain of hold buffers
proc source_of {inst} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [input_net $inst]
        if {$net eq "NULL"} { return [list none ""] }
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {![is_hold $inst]} { return [list pin $driver] }
    }
    return [list none ""]
}

proc sink_class {sink} {
    lassign $sink kind object
    if {$kind eq "port"} { return port_out }
    set master [[$object getInst] getMaster]
    if {[$master isBlock]} { return macro_in }
    set pin [[$object getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} { return scan_si }
    if {[string match ICG* [$master getName]]} { return gate_enable }
    if {[$master isSequential]} { return reg_d }
    return logic
}

proc source_class {source} {
    lassign $source kind object
    if {$kind eq "port"} { return port_in }
    if {$kind eq "none"} { return none }
    set master [[$object getInst] getMaster]
    if {[$master isBlock]} { return macro_out }
    if {[$master isSequential]} { return reg }
    return logic
}

# Path class of one buffer, from its start and its end. Scan shift paths run
# from a flop's output into SI, and are timed only with scan_en high.
proc path_class {source sinks} {
    set from [source_class $source]
    set ends [lsort -unique [lmap sink $sinks { sink_class $sink }]]
    if {$from eq "port_in" || "port_out" in $ends} { return ports }
    if {$from eq "macro_out"} { return macro_out }
    if {"macro_in" in $ends} { return macro_in }
    if {$ends eq {scan_si}} {
        if {$from eq "reg"} { return scan_q_si }
        return scan_logic_si
    }
    if {"scan_si" in $ends} { return mixed_si }
    if {"gate_enable" in $ends} { return gate_enable }
    return func_reg_reg
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

array set count {}
array set area {}
array set endpoints {}
array set masters {}
set total 0
set total_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set class [path_class [source_of $inst] [sinks_of $inst]]
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![info exists count($class)]} {
        set count($class) 0
        set area($class) 0.0
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    incr masters($class,[$master getName])
    foreach sink [sinks_of $inst] {
        lassign $sink kind object
        if {$kind eq "pin"} { lappend endpoints($class) $object }
    }
    incr total
    set total_area [expr {$total_area + $cell_area}]
}

# ----------------------------------------------------------------------------
# Slack behind each class
# ----------------------------------------------------------------------------

if {$corner ne ""} {
    set ::clock_tree_built 1
    read_sdc $synth_sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {[info exists ::env(SPEF)]} {
        if {![file readable $::env(SPEF)]} { fail "missing $::env(SPEF)" }
        read_spef $::env(SPEF)
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
}

set out [open $::env(REPORT) w]
puts $out [format "%-14s %7s %10s %8s %s" class buffers "area um2" "hold ps" "masters"]
foreach class [lsort [array names count]] {
    set slack "-"
    if {$corner ne "" && [info exists endpoints($class)]} {
        set worst 1e9
        foreach iterm [lsort -unique $endpoints($class)] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $worst} { set worst $value }
        }
        if {$worst < 1e9} { set slack [format %.1f $worst] }
    }
    set used {}
    foreach key [lsort [array names masters "$class,*"]] {
        lappend used "[lindex [split $key ,] 1]:$masters($key)"
    }
    puts $out [format "%-14s %7d %10.1f %8s %s" $class $count($class) $area($class) $slack [join $used " "]]
}
puts $out [format "%-14s %7d %10.1f" total $total $total_area]
close $out
puts "hold_classes: $total hold buffers in [llength [array names count]] classes, report $::env(REPORT)"

# ----------------------------------------------------------------------------
# Scan pairs
# ----------------------------------------------------------------------------

# Each flop's SI against the flop that drives it, through hold buffers: the
# clock arrival at the capturing flop less that at the launching one, and
# whether both hang on one clock net.
if {$corner eq ""} { exit 0 }
proc arrival {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}
set pairs {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set buffered 0
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_hold [$driver getInst]]} {
        set buffered 1
        set net [input_net [$driver getInst]]
        set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} continue
    set launch [$driver getInst]
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
    set skew [expr {[arrival $inst] - [arrival $launch]}]
    lappend pairs [list $same $buffered $skew]
}
set out [open $::env(REPORT) a]
puts $out ""
puts $out [format "%-22s %7s %9s %14s %14s" "scan pairs" pairs buffered "mean skew ps" "late capture"]
foreach {label same} {"one clock net" 1 "two clock nets" 0} {
    set pair_count 0
    set buffered 0
    set late 0
    set sum 0.0
    foreach pair $pairs {
        lassign $pair pair_same pair_buffered skew
        if {$pair_same != $same} continue
        incr pair_count
        incr buffered $pair_buffered
        if {$skew > 0} { incr late }
        set sum [expr {$sum + $skew}]
    }
    set mean [expr {$pair_count ? $sum / $pair_count : 0.0}]
    puts $out [format "%-22s %7d %9d %14.1f %14d" $label $pair_count $buffered $mean $late]
}
close $out
