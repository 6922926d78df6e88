# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees of clk and ring_clk
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/7_detail_place.odb

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the net here and are hung
# on the register tree once it stands.
set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        puts stderr "clock_tree: [$inst getName]/clk is not connected"
        exit 1
    }
    lappend macro_clocks $inst [$net getName]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster \
    -sink_clustering_max_diameter $clock_diameter \
    -apply_ndr none \
    {*}[tool_options clock_tree]

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as fifty flops. Each macro gets a
# buffer of its own beside the nearest leaf buffer of its clock, on the same
# input net, so that it sees the latency of the registers round it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The port behind a net, through buffers alone
proc buffered_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Leaf buffers of the tree: they drive register clock pins, ungated, under
# one port. A buffer that also drives clock gates stands higher in the tree.
proc leaf_buffers {port} {
    set leaves {}
    foreach net [[block] getNets] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set sinks 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]} continue
            if {[string match ICG* [$master getName]]} {
                set sinks 0
                break
            }
            incr sinks
        }
        if {$sinks == 0 || [buffered_root $net] ne $port} continue
        lappend leaves [$driver getInst]
    }
    return $leaves
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set lib_db [ord::get_db]
set leaves_by_root {}
foreach {inst root} $macro_clocks {
    if {![dict exists $leaves_by_root $root]} { dict set leaves_by_root $root [leaf_buffers $root] }
    set leaves [dict get $leaves_by_root $root]
    if {[llength $leaves] == 0} {
        puts stderr "clock_tree: no leaf buffer of the $root tree found"
        exit 1
    }
    set pin [$inst findITerm clk]
    lassign [pin_center $pin] x y
    set nearest NULL
    set nearest_distance 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    set name [string map {. _} [$inst getName]]_clkbuf
    set buffer [odb::dbInst_create [block] [$lib_db findMaster $macro_clock_buffer] $name]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set net [odb::dbNet_create [block] ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Outside the halo on the side of the pin; legalizing finds the row.
    set box [$inst getBBox]
    set step [expr {round(1.5 * $macro_halo * [[block] getDbUnitsPerMicron])}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $step - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $step}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock_tree: %-36s on %-24s beside %s, %.1f um away" [$inst getName] $name [$nearest getName] [um $nearest_distance]]
}
global_connect

# ----------------------------------------------------------------------------
# Port registers ahead of the tree
# ----------------------------------------------------------------------------

# Settings may name port registers that take their clock ahead of the mean
# arrival, by capture_lead ps at the report corner and never by more than
# capture_lead_max. Hold padding on their input paths then shrinks by more
# than the setup time lost, since delay cells slow down more from FF to SS
# than the tree does. Each group under one leaf buffer gets a buffer of its
# own, fed from the net above the leaf or above the leaf's parent, and the
# feed and size that come nearest the lead with the sink slew aim met are
# kept.
if {[info exists capture_lead_patterns]} {
    set ::clock_tree_built 1
    read_constraints flow
    unset_case_analysis [get_ports {scan_en test_mode}]

    proc midpoint {pin} {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
    }

    proc group_slew {pins} {
        set worst 0.0
        foreach pin $pins {
            set worst [expr {max($worst, [get_property [get_pins [[$pin getInst] getName]/CLK] slew_max])}]
        }
        return $worst
    }

    proc mean_arrival {} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set sum [expr {$sum + [midpoint $pin]}]
            incr count
        }
        expr {$sum / $count}
    }

    # Capture registers by leaf buffer
    set groups {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $capture_lead_patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        set clock_pin [$inst findITerm CLK]
        set leaf [driver_of [$clock_pin getNet]]
        if {$leaf eq "NULL"} {
            puts stderr "clock_tree: $name has no clock driver"
            exit 1
        }
        dict lappend groups [[$leaf getInst] getName] $clock_pin
    }
    if {[dict size $groups] == 0} {
        puts stderr "clock_tree: no register matches $capture_lead_patterns"
        exit 1
    }

    # A group of a few registers joins the nearest larger one, since a
    # buffer that drives one or two pins gives little lead whatever its size.
    set large [dict filter $groups script {leaf_name pins} { expr {[llength $pins] >= $capture_lead_least} }]
    if {[dict size $large] == 0} { set large $groups }
    dict for {leaf_name pins} $groups {
        if {[dict exists $large $leaf_name]} continue
        lassign [[[block] findInst $leaf_name] getLocation] x y
        set nearest ""
        set nearest_distance 1e18
        foreach other [dict keys $large] {
            lassign [[[block] findInst $other] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        dict lappend large $nearest {*}$pins
    }
    set groups $large

    set leads {}
    dict for {leaf_name pins} $groups {
        set leaf [[block] findInst $leaf_name]
        set parent [driver_of [[$leaf findITerm A] getNet]]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
            puts stderr "clock_tree: $leaf_name has no buffer above it"
            exit 1
        }
        set tap [[[$parent getInst] findITerm A] getNet]
        set name ${leaf_name}_lead
        set buffer [odb::dbInst_create [block] [$lib_db findMaster [lindex $capture_lead_buffers 0]] $name]
        [$buffer findITerm A] connect $tap
        set net [odb::dbNet_create [block] ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        lassign [$leaf getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set leads $name [dict create pins $pins leaf $leaf_name taps [list $tap [[$leaf findITerm A] getNet]]]
    }
    global_connect

    # Feed and size per group
    estimate_parasitics -placement
    set mean [mean_arrival]
    dict for {name group} $leads {
        set buffer [[block] findInst $name]
        set best ""
        set best_error 1e9
        foreach {tap master} [concat {*}[lmap tap [dict get $group taps] {
                concat {*}[lmap master $capture_lead_buffers { list $tap $master }] }]] {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $tap
            $buffer swapMaster [$lib_db findMaster $master]
            estimate_parasitics -placement
            set sum 0.0
            foreach pin [dict get $group pins] {
                set sum [expr {$sum + [midpoint [get_pins [[$pin getInst] getName]/CLK]]}]
            }
            set lead [expr {$mean - $sum / [llength [dict get $group pins]]}]
            set error [expr {abs($lead - $capture_lead)}]
            set slew [group_slew [dict get $group pins]]
            if {$lead <= $capture_lead_max && $slew <= $clock_sink_slew && $error < $best_error} {
                set best $master
                set best_tap $tap
                set best_error $error
                set best_lead $lead
            }
        }
        if {$best eq ""} {
            set leaf [[block] findInst [dict get $group leaf]]
            foreach pin [dict get $group pins] {
                $pin disconnect
                $pin connect [[$leaf findITerm Y] getNet]
            }
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts [format "clock_tree: %-28s no size within %.1f ps, registers stay on the leaf" $name $capture_lead_max]
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best_tap
        $buffer swapMaster [$lib_db findMaster $best]
        puts [format "clock_tree: %-28s %-22s %2d registers, %.1f ps ahead of the mean %.1f ps, from %s" $name $best \
                  [llength [dict get $group pins]] $best_lead $mean [$best_tap getName]]
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Legal places and timing behind the tree
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan chains by clock net
# ----------------------------------------------------------------------------

set scan_order clock_net
source flow/scan_chains.tcl

set ::clock_tree_built 1
read_constraints flow
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

save_stage 8_clock_tree
