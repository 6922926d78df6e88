# ----------------------------------------------------------------------------
# scan_chains.tcl
# Scan chain order and stitching, sourced by two stages
# ----------------------------------------------------------------------------
# scan_order is location before the clock tree and clock_net after it.

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

proc is_repeater {master} {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    return [expr {$inputs == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

# The port that clocks a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set input [first_input $inst]
            set net [$input getNet]
        } else {
            break
        }
    }
    return ""
}

# The flop or port behind a data pin, through buffers and inverters only.
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} { return [list flop $inst] }
        if {![is_repeater $master]} break
        set input [first_input $inst]
        set net [$input getNet]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set domain {}
set flops {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk ring_clk}} {
        puts stderr "scan_chains: [$inst getName] is clocked from '$root'"
        exit 1
    }
    dict set domain $inst $root
    lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# First stages are found by name, and each must be followed in its chain by
# its own second stage, never by another flop or the scan output.
set by_name {}
foreach inst $flops { dict set by_name [$inst getName] $inst }
set second {}
foreach inst $flops {
    set name [$inst getName]
    if {![string match $sync_first_pattern $name]} continue
    set next_name [string map $sync_stage_map $name]
    if {![dict exists $by_name $next_name]} {
        puts stderr "scan_chains: synchronizer stage $name has no $next_name"
        exit 1
    }
    set next [dict get $by_name $next_name]
    set source [data_source [$next findITerm D]]
    if {$source ne [list flop $inst]} {
        puts stderr "scan_chains: $next_name does not take its data from $name"
        exit 1
    }
    if {[dict get $domain $inst] ne [dict get $domain $next]} {
        puts stderr "scan_chains: $name and $next_name are on different clocks"
        exit 1
    }
    dict set second $inst $next
}
puts "scan_chains: [dict size $second] synchronizer stages kept as pairs"

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

# Units are single flops, or synchronizer pairs that travel together. Before
# the clock tree a unit stands alone. Once the tree is built, the units of one
# clock net form a group that the chain passes through in one run, because a
# scan path between two leaf nets carries their skew into its hold check.
proc unit_of {inst} {
    global second
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $second $inst]} { lappend members [dict get $second $inst] }
    list [um $x] [um $y] $members
}

proc units_of {clock} {
    global flops domain second scan_order
    set paired {}
    dict for {first next} $second { dict set paired $next 1 }
    set groups {}
    foreach inst $flops {
        if {[dict get $domain $inst] ne $clock || [dict exists $paired $inst]} continue
        if {$scan_order eq "clock_net"} {
            set key [[[$inst findITerm CLK] getNet] getName]
        } else {
            set key [$inst getName]
        }
        dict lappend groups $key [unit_of $inst]
    }
    set units {}
    dict for {key group} $groups {
        set x 0.0
        set y 0.0
        foreach unit $group {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $group]
        set members {}
        foreach unit [snake $group north $::group_band] { lappend members {*}[lindex $unit 2] }
        lappend units [list [expr {$x / $count}] [expr {$y / $count}] $members]
    }
    return $units
}

# Each chain takes a column of the die with an equal share of the flops. It
# runs north through the west half of its column and back south through the
# east half, snaking in bands, so both ends lie near the scan pins on the
# south edge.
set band 5.4
set group_band 2.16
proc snake {units direction band} {
    set rows {}
    foreach unit $units { dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
        set row [lsort -real -index 0 [dict get $rows $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

# Units split where the running count of flops passes each share.
proc split_units {units parts} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 2]] }
    set pieces {}
    set piece {}
    set seen 0
    set cut 1
    foreach unit $units {
        lappend piece $unit
        incr seen [llength [lindex $unit 2]]
        if {$cut < $parts && $seen * $parts >= $cut * $total} {
            lappend pieces $piece
            set piece {}
            incr cut
        }
    }
    lappend pieces $piece
    while {[llength $pieces] < $parts} { lappend pieces {} }
    return $pieces
}

proc chains_of {clock count} {
    global band
    set units [lsort -real -index 0 [units_of $clock]]
    set chains {}
    foreach column [split_units $units $count] {
        lassign [split_units $column 2] west east
        set members {}
        foreach unit [concat [snake $west north $band] [snake $east south $band]] { lappend members {*}[lindex $unit 2] }
        lappend chains $members
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts stderr "scan_chains: no net on port $name"
        exit 1
    }
    return [$bterm getNet]
}

# The scan outputs are tied low by the RTL behind a port buffer. The buffer
# stays and takes the last flop of the chain in place of the tie.
proc stitch {members index} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [port_net "scan_out\[$index\]"]
    set buffer [driver_of $out_net]
    if {$buffer eq "NULL" || ![is_repeater [[$buffer getInst] getMaster]]} {
        puts stderr "scan_chains: scan_out\[$index\] has no port buffer"
        exit 1
    }
    set input [first_input [$buffer getInst]]
    $input disconnect
    $input connect $previous
}

set chains [chains_of clk $scan_core_chains]
lappend chains {*}[chains_of ring_clk 1]
set index 0
foreach members $chains {
    stitch $members $index
    puts [format "scan_chains: chain %d %-8s %5d flops, first %s, last %s" $index \
        [dict get $domain [lindex $members 0]] [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    incr index
}
if {$index != $scan_core_chains + 1 || $scan_ring_chain != $scan_core_chains} {
    puts stderr "scan_chains: chain count $index does not fit the settings"
    exit 1
}
