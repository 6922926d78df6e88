# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair of the routed layout on extracted wires
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
set started [clock milliseconds]

set source  $build_dir/11_detail_route.odb
set target  12_eco
set reports $build_dir/reports
set report  $reports/eco.rpt
set spef    $build_dir/eco/eco.spef
file mkdir $reports $build_dir/eco

if {![file readable $source]} {
    puts stderr "eco: missing $source"
    exit 1
}

# ----------------------------------------------------------------------------
# Sign-off modes at the slow and fast corners
# ----------------------------------------------------------------------------

# Each mode gets a scene per repair corner, so that one session times and
# repairs what sign-off sees in func and shift alike.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
dict for {name corner} $repair_corners {
    foreach lib [kit_libs $corner] { read_liberty $lib }
}
read_db $source
read_wire_values

set modes {func shift}
foreach mode $modes {
    set_mode $mode
    dict for {name corner} $repair_corners {
        define_scene ${mode}_$name -mode $mode -liberty [kit_libs $corner]
    }
    read_sdc constraints/dap_$mode.sdc
}
set scenes [lmap scene [get_scenes] { $scene name }]

set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ----------------------------------------------------------------------------
# Extraction and checks
# ----------------------------------------------------------------------------

proc extract_routed {} {
    global spef
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# {scene {max|min {worst total ends}}} and {limit {count worst}}, in ps and fF
proc check_figures {} {
    global scenes
    set figures {}
    foreach scene $scenes {
        set object [sta::find_scene $scene]
        foreach side {max min} {
            set aim [expr {$side eq "min" ? $::eco_hold_margin : 0}]
            set ends [find_timing_paths -path_delay $side -scenes $object -slack_max $aim \
                          -group_path_count 1000000 -endpoint_path_count 1]
            set names [lsort -unique [lmap end $ends { get_full_name [$end pin] }]]
            dict set figures $scene $side [list \
                [sta::time_sta_ui [sta::worst_slack_scene $object $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $object $side]] \
                [llength $names]]
        }
    }
    dict set figures limit slew     [list [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
    dict set figures limit capacitance [list [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack]]
    dict set figures limit fanout   [list [sta::max_fanout_violation_count] [sta::max_fanout_check_slack]]
    return $figures
}

proc failing {figures kind} {
    global scenes
    set count 0
    if {$kind in {max min}} {
        foreach scene $scenes { incr count [lindex [dict get $figures $scene $kind] 2] }
    } elseif {$kind eq "limit"} {
        foreach limit {slew capacitance fanout} { incr count [lindex [dict get $figures limit $limit] 0] }
    }
    return $count
}

extract_routed
set before [check_figures]
set needs_design [failing $before limit]
set needs_setup  [failing $before max]
set needs_hold   [failing $before min]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc slack_text {value} {
    if {$value > 1e29} { return "none" }
    return [format %.1f $value]
}

# One column of figures where the layout went through, two where it changed
proc figure_rows {before after} {
    global scenes
    set rows {}
    foreach scene $scenes {
        foreach {side label} {max setup min hold} {
            set values {}
            foreach figures [list $before $after] {
                if {![dict size $figures]} continue
                lappend values {*}[dict get $figures $scene $side]
            }
            lappend rows [row [format "%-6s %s" $label $scene] $values]
        }
    }
    foreach limit {slew capacitance fanout} {
        set values {}
        foreach figures [list $before $after] {
            if {![dict size $figures]} continue
            lassign [dict get $figures limit $limit] count worst
            lappend values $worst - $count
        }
        lappend rows [row $limit $values]
    }
    return $rows
}

# Worst, total and count of each set of figures, in that order
proc row {label values} {
    set text [format "  %-18s" $label]
    foreach {worst total count} $values {
        if {$total ne "-"} { set total [format %.1f $total] }
        append text [format " %9s %9s %6s" [slack_text $worst] $total $count]
    }
    return $text
}

proc write_report {verdict before after changes} {
    global report source target build_dir started
    set out [open $report w]
    puts $out "ECO of $source into $build_dir/$target.odb"
    puts $out "Result: $verdict"
    puts $out ""
    puts $out "Checks in ps (capacitance in fF), with the pins that fail and the ends under"
    puts $out "0 ps of setup or $::eco_hold_margin ps of hold"
    set head [format "  %-18s" check]
    set sets [expr {[dict size $after] ? {before after} : {read}}]
    foreach name $sets { append head [format " %9s %9s %6s" "worst" "total" "fail"] }
    puts $out $head
    set head [format "  %-18s" ""]
    foreach name $sets { append head [format " %9s %9s %6s" $name $name $name] }
    puts $out $head
    foreach line [figure_rows $before $after] { puts $out $line }
    puts $out ""
    puts $out "Changes"
    foreach {label items} $changes {
        puts $out [format "  %-28s %6d" $label [llength $items]]
    }
    foreach {label items} $changes {
        if {![llength $items]} continue
        puts $out ""
        puts $out "$label"
        foreach item $items { puts $out "  $item" }
    }
    puts $out ""
    puts $out [format "Run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
    close $out
    puts "eco: $verdict"
}

set change_labels {
    "Cells added"
    "Cells resized"
    "Cells removed"
    "Cells moved"
    "Nets rerouted"
    "Nets moved by the router"
}

# ----------------------------------------------------------------------------
# Pass-through
# ----------------------------------------------------------------------------

# Where the settings ask for it, each cell that the markers of detailed
# routing name is mirrored in its own place, so that its pins are reached
# anew, and its nets and the nets at the markers are routed again.
set marker_nets {}
if {[info exists eco_reroute_markers] && $eco_reroute_markers} {
    set in [open $reports/route_drc.rpt r]
    set text [string map {\\ {}} [read $in]]
    close $in
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set marker_nets $name 1 }
    set mirrored {}
    foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
        set inst [[block] findInst $name]
        if {$inst eq "NULL" || [dict exists $mirrored $name]} continue
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        dict set mirrored $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set marker_nets [$net getName] 1
        }
    }
    puts "eco: [dict size $mirrored] cells mirrored, [dict size $marker_nets] nets at routing markers"
}

# A routed layout that meets every check goes on byte for byte, so that the
# finish stage sees exactly the database that detailed routing wrote.
if {!$needs_design && !$needs_setup && !$needs_hold && ![dict size $marker_nets]} {
    # file copy keeps the time of the source, which make reads as out of date.
    foreach extension {odb def} {
        set copy $build_dir/$target.$extension
        file copy -force [file rootname $source].$extension $copy
        file mtime $copy [clock seconds]
    }
    set changes {}
    foreach label $change_labels { lappend changes $label {} }
    write_report "no repair needed, database written through unchanged" $before {} $changes
    exit 0
}

# ----------------------------------------------------------------------------
# Layout before the repair
# ----------------------------------------------------------------------------

# {name {master x y orient status}}
proc cell_state {} {
    set state {}
    foreach inst [[block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}

# {name {sorted pins}} of the signal nets
proc net_pins {} {
    set state {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

# {name {length shapes}} of the routed signal nets
proc net_wires {} {
    set state {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set state [$net getName] [list [$wire getLength] [$wire count]]
    }
    return $state
}

set cells_before [cell_state]
set pins_before  [net_pins]
set wires_before [net_wires]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

if {$needs_design} { repair_design }

if {$needs_setup} { repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_setup] }

# Setup repair can take hold slack, so hold is judged again after it.
if {$needs_hold || [failing [check_figures] min]} {
    set_dont_use $hold_dont_use
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 {*}[tool_options eco_hold]
    unset_dont_use $hold_dont_use
    set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Port capture paths
# ----------------------------------------------------------------------------

# Hold padding comes in steps of about 10 ps at FF, each of which costs
# about twice that at SS. Where settings name port registers clocked ahead
# of the tree, the surplus that a step leaves at FF goes back to setup at
# SS: each group's clock buffer may take a size that clocks it later within
# the sink slew aim, then each buffer on a capture path a faster size, each
# kept only where hold keeps its margin in every fast scene.
if {[info exists capture_lead_patterns]} {
    set slow_scenes [lmap scene $scenes { expr {[string match *_slow $scene] ? [sta::find_scene $scene] : [continue]} }]
    set fast_scenes [lmap scene $scenes { expr {[string match *_fast $scene] ? [sta::find_scene $scene] : [continue]} }]

    # {setup hold} of the worst of the ends, in ps
    proc end_slacks {pins} {
        global slow_scenes fast_scenes
        set setup 1e9
        set hold 1e9
        foreach pin $pins {
            foreach scene $slow_scenes {
                foreach end [find_timing_paths -to $pin -path_delay max -scenes $scene] {
                    set setup [expr {min($setup, [get_property $end slack])}]
                }
            }
            foreach scene $fast_scenes {
                foreach end [find_timing_paths -to $pin -path_delay min -scenes $scene] {
                    set hold [expr {min($hold, [get_property $end slack])}]
                }
            }
        }
        list $setup $hold
    }

    # Data pins of the capture registers by clock driver
    set capture_groups {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set match 0
        foreach pattern $capture_lead_patterns {
            if {[string match $pattern $name]} { set match 1 }
        }
        if {!$match} continue
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { dict lappend capture_groups [[$iterm getInst] getName] [get_pins $name/D] }
        }
    }

    # Clock buffers of the groups, only towards a later clock
    set traded 0
    dict for {driver pins} $capture_groups {
        if {![string match *_lead $driver]} continue
        set now [get_property [get_cells $driver] ref_name]
        set arrival [get_property [get_pins $driver/Y] arrival_max_rise]
        set clock_pins [lmap pin $pins { get_pins [get_full_name [$pin instance]]/CLK }]
        lassign [end_slacks $pins] best_setup hold
        set best $now
        foreach master $capture_lead_buffers {
            if {$master eq $now} continue
            replace_cell $driver $master
            lassign [end_slacks $pins] setup hold
            set slew [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin slew_max }]]
            if {[get_property [get_pins $driver/Y] arrival_max_rise] >= $arrival && $hold >= $eco_hold_margin &&
                $slew <= $clock_sink_slew && $setup > $best_setup} {
                set best $master
                set best_setup $setup
            }
        }
        replace_cell $driver $best
        if {$best ne $now} { incr traded }
    }

    # Buffers on each capture path still short of the setup aim
    dict for {driver pins} $capture_groups {
        foreach pin $pins {
            while 1 {
                lassign [end_slacks [list $pin]] best_setup hold
                if {$best_setup >= $eco_setup_margin} break
                set path [lindex [find_timing_paths -to $pin -path_delay max -scenes [lindex $slow_scenes 0]] 0]
                set cells {}
                foreach point [get_property $path points] {
                    set point_pin [get_property $point pin]
                    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
                    set cell [get_full_name [$point_pin instance]]
                    if {[string match BUF* [get_property [get_cells $cell] ref_name]]} { lappend cells $cell }
                }
                set best {}
                foreach cell $cells {
                    set now [get_property [get_cells $cell] ref_name]
                    foreach master $capture_trade_buffers {
                        if {$master eq $now} continue
                        replace_cell $cell $master
                        lassign [end_slacks [list $pin]] setup hold
                        if {$hold >= $eco_hold_margin && $setup > $best_setup + 0.1} {
                            set best [list $cell $master]
                            set best_setup $setup
                        }
                    }
                    replace_cell $cell $now
                }
                if {![llength $best]} break
                replace_cell {*}$best
                incr traded
            }
        }
    }
    puts "eco: $traded cells on port capture paths sized for setup"
}

# ----------------------------------------------------------------------------
# Legal placement of the new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master are locked, so that only new and resized
# cells find sites. Each goes back to its own status afterwards.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes and their nets
# ----------------------------------------------------------------------------

set cells_after [cell_state]
set added   {}
set resized {}
set moved   {}
set changed_cells {}
dict for {name state} $cells_after {
    lassign $state master x y orient
    if {![dict exists $cells_before $name]} {
        lappend added "$name $master"
        dict set changed_cells $name 1
        continue
    }
    lassign [dict get $cells_before $name] master_before x_before y_before orient_before
    if {$master ne $master_before} {
        lappend resized "$name $master_before -> $master"
        dict set changed_cells $name 1
    }
    if {$x != $x_before || $y != $y_before || $orient ne $orient_before} {
        lappend moved [format "%s %.3f %.3f -> %.3f %.3f" $name [um $x_before] [um $y_before] [um $x] [um $y]]
        dict set changed_cells $name 1
    }
}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $state 0]" }
}

# A net is rerouted where its pins changed, or where a cell on it is new,
# resized or moved.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
        continue
    }
    foreach pin $pins {
        set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
        if {[dict exists $changed_cells $cell]} {
            dict set touched $name 1
            break
        }
    }
}

foreach name [dict keys $marker_nets] { dict set touched $name 1 }
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

set antenna_violations [check_antennas]

# The router's report is empty when it is clean, and holds one
# 'violation type' line a marker otherwise.
set in [open $reports/eco_drc.rpt r]
set text [read $in]
close $in
set drc_markers [regexp -all -line {^\s*violation type} $text]
if {[string trim $text] ne "" && !$drc_markers} {
    puts stderr "eco: no marker read from $reports/eco_drc.rpt"
    exit 1
}

# The router may push neighbours aside to make way for the new wires.
set pushed {}
dict for {name wire} [net_wires] {
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} { lappend pushed $name }
}

# ----------------------------------------------------------------------------
# Checks after the repair
# ----------------------------------------------------------------------------

extract_routed
set after [check_figures]

save_stage $target

set left [expr {[failing $after max] + [failing $after min] + [failing $after limit]}]
set verdict "repaired, $left failing ends or pins left, $drc_markers routing markers, $antenna_violations antenna violations"
set changes {}
foreach label $change_labels items [list $added $resized $removed $moved [dict keys $touched] $pushed] {
    lappend changes $label [lsort -dictionary $items]
}
write_report $verdict $before $after $changes
