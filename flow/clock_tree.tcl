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
