# ----------------------------------------------------------------------------
# eco2_function.tcl
# Functional patch with new registers, release 1.2
# ----------------------------------------------------------------------------

source flow/stage.tcl
set ::clock_tree_built 1
set started [clock milliseconds]

set source  $::env(RELEASE_ODB)
set patch   $::env(PATCH_TCL)
set target  $::env(ECO_BUILD)
set reports $target/reports
file mkdir $reports

foreach file [list $source $patch] {
    if {![file readable $file]} {
        puts stderr "eco_function: missing $file"
        exit 1
    }
}

open_stage $source flow both
set_routing_layers -clock [join $clock_layers -]
source $patch

# ----------------------------------------------------------------------------
# Layout before the patch
# ----------------------------------------------------------------------------

# Fill goes, and comes back in the finish stage around the new cells.
remove_fillers

set place_before {}
foreach inst [[block] getInsts] {
    dict set place_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

set touched {}

proc patch_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco2_net_* $name]} {
            puts stderr "eco_function: net $name is not in the database"
            exit 1
        }
        set net [odb::dbNet_create [block] $name]
    }
    dict set ::touched $name 1
    return $net
}

# The scan input that a flop's output reaches, through the hold buffers of
# its scan path, or the input of the scan-out port's buffer.
proc scan_successor {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set inst [$iterm getInst]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach bterm [[$output getNet] getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { return $iterm }
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets [$output getNet] }
            }
        }
    }
    return NULL
}

set db [ord::get_db]

# Registers that the patch removes leave their scan chains, which are joined
# around them at their removal. Their places in the chains are found first,
# since the patch moves the loads of their outputs. A chain may pass through
# a gate of the release's earlier patch, so the search goes through any cell.
proc chain_successor {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach bterm [[$output getNet] getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { return $iterm }
                }
                lappend nets [$output getNet]
            }
        }
    }
    return NULL
}

# The chain's input is kept as the nets back through its buffers and
# inverters to the register before, since the patch may remove a buffer
# whose other loads it replaces.
proc chain_sources {net} {
    set names {}
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        lappend names [$net getName]
        if {[llength [$net getBTerms]]} break
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} break
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $names
}

set chain_places {}
foreach item $eco_removed {
    set inst [[block] findInst [lindex $item 0]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set next [chain_successor [[$inst findITerm QN] getNet]]
    set chain_in [[$inst findITerm SI] getNet]
    if {$next eq "NULL" || $chain_in eq "NULL"} {
        puts stderr "eco_function: removed register [$inst getName] has no place in a scan chain"
        exit 1
    }
    dict set chain_places [$inst getName] [list $next [chain_sources $chain_in]]
}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        puts stderr "eco_function: no cell $master_name"
        exit 1
    }
    set inst [odb::dbInst_create [block] $master $name]
    foreach {pin net_name} $pins {
        if {[string match "1'b*" $net_name]} {
            puts stderr "eco_function: constant on $name/$pin"
            exit 1
        }
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
}

# New registers are the scan twins of the synthesis's flops. Clock, scan
# enable and scan input are joined once they are placed.
set flop_insts {}
foreach flop $eco_flops {
    lassign $flop name master_name pins twins
    if {![dict exists $scan_map $master_name]} {
        puts stderr "eco_function: no scan twin of $master_name"
        exit 1
    }
    set master [$db findMaster [dict get $scan_map $master_name]]

    # Brackets in a register's name are escaped in the database, as the
    # netlist reader stores the release's registers.
    set inst [odb::dbInst_create [block] $master [string map {[ \\[ ] \\]} $name]]
    foreach {pin net_name} $pins {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend flop_insts [list $inst $twins]
}

set reconnected {}
foreach item $eco_reconnect {
    lassign $item inst_name pin net_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        puts stderr "eco_function: no instance $inst_name"
        exit 1
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} { dict set touched [$old getName] 1 }
    $iterm disconnect
    $iterm connect [patch_net $net_name]
    lappend reconnected "$inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# Removed gates leave their nets, which go too once nothing is on them.
set removed {}
set bypassed {}
foreach item $eco_removed {
    lassign $item inst_name master_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        puts stderr "eco_function: no instance $inst_name"
        exit 1
    }

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
    odb::dbInst_destroy $inst
    lappend removed "$inst_name $master_name"
}

# Chains joined around the removed registers, on the first net of each
# chain's input that still has a driver
dict for {inst_name place} $chain_places {
    lassign $place next sources
    set chain_in NULL
    foreach name $sources {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set driven [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driven 1 }
        }
        if {$driven} {
            set chain_in $net
            break
        }
    }
    if {$chain_in eq "NULL"} {
        puts stderr "eco_function: the scan chain of $inst_name lost its input"
        exit 1
    }
    $next disconnect
    $next connect $chain_in
    dict set touched [$chain_in getName] 1
    lappend bypassed "$inst_name: [[$next getInst] getName]/[[$next getMTerm] getName] now on [$chain_in getName]"
}

set nets_removed {}
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend nets_removed $name
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells on its nets, in
# rounds, so that a chain of new cells follows the cells it joins.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {[$neighbour getPlacementStatus] eq "NONE"} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}

set new_insts [lmap cell $eco_cells { [block] findInst [lindex $cell 0] }]
foreach item $flop_insts { lappend new_insts [lindex $item 0] }
set waiting $new_insts
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set still {}
    foreach inst $waiting {
        set points [placed_neighbours $inst]
        if {![llength $points]} {
            lappend still $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting]} {
    puts stderr "eco_function: [llength $waiting] new cells have no placed neighbour"
    exit 1
}

# Every cell of the release is locked, so that only the new ones find sites.
proc lock_release {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::place_before [$inst getName]]} continue
        if {[dict exists $::movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

# The S2 clock gate's leaf buffers read 63.5 ps at SS against the limit of
# 60 ps once the ECO's wires ran beside its gated clock (run record
# eco2_function), so the gate takes the next size and a site of its own. The
# size after it left routing faults beside its new site.
set movable {}
set resized {}
foreach {name master_name} {u_snoop_filter.u_cg_s2.u_icg ICGx5_ASAP7_75t_L} {
    set inst [[block] findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        puts stderr "eco_function: no $name or $master_name"
        exit 1
    }
    lappend resized "$name [[$inst getMaster] getName] -> $master_name"
    $inst swapMaster $master
    dict set movable $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}

set locked [lock_release]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Each new register takes the clock leaf of the nearest release register
# that the RTL clocks alike, and follows it in its scan chain, so that the
# shift path between them stays on one leaf net.
set flops_joined {}
foreach item $flop_insts {
    lassign $item inst twins
    lassign [$inst getLocation] x y
    set candidates {}
    foreach twin_name $twins {
        set twin [[block] findInst $twin_name]
        if {$twin eq "NULL"} continue
        lassign [$twin getLocation] tx ty
        lappend candidates [list [expr {abs($tx - $x) + abs($ty - $y)}] $twin]
    }

    # The nearest register whose scan output reaches a scan input
    set nearest NULL
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate best twin
        set next [scan_successor [[$twin findITerm QN] getNet]]
        if {$next ne "NULL"} {
            set nearest $twin
            break
        }
    }
    if {$nearest eq "NULL"} {
        puts stderr "eco_function: no release register beside [$inst getName] has a scan successor"
        exit 1
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set enable [[$nearest findITerm SE] getNet]
    set previous [$next getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    foreach net [list $leaf $enable $previous [[$inst findITerm QN] getNet]] { dict set touched [$net getName] 1 }
    lappend flops_joined [format "%s clock %s after %s (%.1f um away), before %s" [$inst getName] [$leaf getName] \
        [$nearest getName] [um $best] "[[$next getInst] getName]/[[$next getMTerm] getName]"]
}

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The new gates come from synthesis without buffers. Design rules and setup
# are repaired on placement estimates and again on the global routes, with
# the release's cells held, so that repair sizes only new cells and adds
# buffers. A first trial lost about 105 ps on the new paths from placement
# estimates to extracted wires, so repair aims at 60 ps of setup.
set function_setup_margin 60

proc repair_new {} {
    set held {}
    foreach inst [[block] getInsts] {
        if {![dict exists $::place_before [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }

    # Locked through the repair too, since legalizing a resized cell may
    # otherwise push its neighbours aside.
    set locked [lock_release]
    repair_design
    repair_timing -setup -setup_margin $::function_setup_margin {*}[tool_options eco_setup]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $held { $inst setDoNotTouch 0 }
}

# Nets of new cells lose their wires, so that the router takes them again.
proc clear_new_wires {} {
    foreach inst [[block] getInsts] {
        if {[dict exists $::place_before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $::touched] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

estimate_parasitics -placement
repair_new
clear_new_wires
global_route -end_incremental -congestion_report_file $reports/congestion_function.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_new
clear_new_wires
global_route -end_incremental -congestion_report_file $reports/congestion_function_repair.rpt

# Repair sizes no register, so a register that starts a new path still
# failing takes its LVT twin, which has the same footprint.
estimate_parasitics -global_routing
foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max 0] {
    set pin [get_property $path startpoint]
    if {[catch {get_property [get_property $pin instance] full_name} name]} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFHx\d)_ASAP7_75t_R$} $master_name -> size]} continue
    set twin [$db findMaster ${size}_ASAP7_75t_L]
    if {$twin eq "NULL"} continue
    lappend resized "[$inst getName] $master_name -> [$twin getName]"
    $inst swapMaster $twin
}

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $place_before $name]} continue
    set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $place_before $name]} { lappend moved "$name [dict get $place_before $name] -> $now" }
}
set added_insts {}
foreach inst [[block] getInsts] {
    if {![dict exists $place_before [$inst getName]]} { lappend added_insts $inst }
}
set patch_removed {}
foreach item $eco_removed { dict set patch_removed [lindex $item 0] 1 }
set repair_removed {}
foreach name [dict keys $place_before] {
    if {[dict exists $patch_removed $name]} continue
    if {[[block] findInst $name] eq "NULL"} { lappend repair_removed $name }
}

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $reports/function_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

# Repair held the release's cells, so the cells of a path within 15 ps of
# failing take their LVT twins, and their nets are routed again. A first
# trial ended 0.4 ps short at sign-off's corner without this, on paths
# through the release's RVT gates. The timer picks these paths on the
# global-route estimates: the extraction below is not read back into it
# (the router's extraction reaches the timer only through write_spef and
# read_spef), which the run record eco2_function notes.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
global_route -start_incremental
set swapped_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 15] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_property [get_property $pin instance] full_name} name]} continue
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} continue
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_L]
        if {$twin eq "NULL"} continue
        lappend resized "[$inst getName] $master_name -> [$twin getName]"
        $inst swapMaster $twin
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set swapped_nets [$net getName] 1 }
        }
    }
}
foreach name [dict keys $swapped_nets] {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched $name 1
}
global_route -end_incremental -congestion_report_file $reports/congestion_function_swap.rpt
detailed_route \
    -output_drc $reports/function_drc.rpt \
    -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

set antenna_violations [check_antennas]

# ----------------------------------------------------------------------------
# Clock drivers near the clock-path slew limit
# ----------------------------------------------------------------------------

# The router moves clock nets of the release beside the new wires. In the
# fresh-clone run of f3b19b7, clknet_leaf_13_clk (a BUFx12f driving two
# trunk buffers and the S2 clock gate and its copy) grew from 93 to 100 um
# here, its far pins read 60.0 ps at SS against 46.4 ps in release 1.1, and
# 62.7 ps after the timing ECO and refill, over the 60 ps of
# set_max_transition -clock_path. A driver of a clock net whose slowest pin
# reads over the aim takes its LVT twin, which has the same footprint and
# pins, so that its wires stay as routed (that net: 52.7 ps in a trial on
# the same routes). The aim leaves 4 ps for the stages after this one.
set clock_slew_aim 56.0
set spef $target/function.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef $spef
set clock_drivers {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver NULL
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts stderr "eco_function: clock pin $name is unknown to the timer"
            exit 1
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {$worst <= $clock_slew_aim} continue
    if {$driver eq "NULL"} {
        puts stderr "eco_function: clock net [$net getName] reads [format %.1f $worst] ps and has no driving cell"
        exit 1
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master_name -> base] || [$db findMaster ${base}_ASAP7_75t_L] eq "NULL"} {
        puts "eco_function: clock net [$net getName] reads [format %.1f $worst] ps at $worst_pin, driver\
              $master_name has no LVT twin"
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    $inst swapMaster $twin
    lappend resized "[$inst getName] $master_name -> [$twin getName]"
    lappend clock_drivers [format "%s %s -> %s (%.1f ps at %s)" [$inst getName] $master_name [$twin getName] \
                               $worst $worst_pin]
}
puts "eco_function: [llength $clock_drivers] clock drivers took their LVT twins"


set in [open $reports/function_drc.rpt r]
set text [read $in]
close $in
set drc_markers [regexp -all -line {^\s*violation type} $text]
if {[string trim $text] ne "" && !$drc_markers} {
    puts stderr "eco_function: no marker read from $reports/function_drc.rpt"
    exit 1
}

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------

write_db  $target/11_detail_route.odb
write_def $target/11_detail_route.def

set out [open $reports/eco_function.rpt w]
puts $out "Functional patch of $source into $target/11_detail_route.odb"
puts $out "Patch $patch"
puts $out ""
puts $out [format "  %-28s %6d" "Cells added" [llength $eco_cells]]
puts $out [format "  %-28s %6d" "Registers added" [llength $eco_flops]]
puts $out [format "  %-28s %6d" "Cells added by repair" [expr {[llength $added_insts] - [llength $eco_cells] - [llength $eco_flops]}]]
puts $out [format "  %-28s %6d" "Pins reconnected" [llength $reconnected]]
puts $out [format "  %-28s %6d" "Cells removed" [llength $removed]]
puts $out [format "  %-28s %6d" "Release cells removed by repair" [llength $repair_removed]]
puts $out [format "  %-28s %6d" "Nets removed" [llength $nets_removed]]
puts $out [format "  %-28s %6d" "Release cells moved" [llength $moved]]
puts $out [format "  %-28s %6d" "Cells resized" [llength $resized]]
puts $out [format "  %-28s %6d" "Clock drivers swapped" [llength $clock_drivers]]
puts $out [format "  %-28s %6d" "Nets rerouted" [dict size $touched]]
puts $out [format "  %-28s %6d" "Routing markers" $drc_markers]
puts $out [format "  %-28s %6d" "Antenna violations" $antenna_violations]
foreach {label items} [list "Cells added" [lmap cell $eco_cells { lrange $cell 0 1 }] \
                           "Registers added" $flops_joined \
                           "Scan chains joined around removed registers" $bypassed \
                           "Cells resized" $resized \
                           "Clock drivers swapped" $clock_drivers \
                           "Pins reconnected" $reconnected "Cells removed" $removed \
                           "Release cells removed by repair" $repair_removed \
                           "Release cells moved" $moved "Nets rerouted" [lsort [dict keys $touched]]] {
    puts $out ""
    puts $out $label
    foreach item $items { puts $out "  $item" }
}
puts $out ""
puts $out [format "Run time %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $out
puts "eco_function: [llength $eco_cells] cells added, [llength $removed] removed,\
      [dict size $touched] nets rerouted, $drc_markers routing markers"
