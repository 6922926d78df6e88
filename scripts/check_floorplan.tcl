# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets held against the layout
# ----------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF and
# PLACED_DEF in the environment.

source flow/settings.tcl

set faults 0
proc verdict {name problems} {
    global faults
    if {[llength $problems] == 0} {
        puts "pass  $name"
    } else {
        puts "FAIL  $name"
        foreach problem [lrange $problems 0 19] { puts "      $problem" }
        if {[llength $problems] > 20} { puts "      ... [llength $problems] in all" }
        incr faults
    }
}

proc stop {message} {
    puts "FAIL  $message"
    exit 1
}

foreach variable {FLOORPLAN_DEF PLACED_DEF} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        stop "$variable names no readable DEF"
    }
}
foreach file [concat [list $tech_lef] $cell_lefs] {
    if {![file readable $file]} { stop "missing $file" }
}

proc load {def} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL"} { stop "$def holds no design" }
    return $block
}

proc um {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

proc box_um {block box} {
    list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------

# The placed design gives the outline and the masters. The floorplan DEF is
# read as text for its cells, since one session holds one design.
set block [load $::env(PLACED_DEF)]
set db [ord::get_db]
set twin [dict create {*}$scan_map]
set area 0.0
set components 0
set problems {}
set inside 0
set in [open $::env(FLOORPLAN_DEF) r]
while {[gets $in line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    incr components
    if {[dict exists $twin $master]} { set master [dict get $twin $master] }
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        lappend problems "unknown master $master"
        continue
    }
    if {[string match TAPCELL* $master]} continue
    set area [expr {$area + [um $block [$found getWidth]] * [um $block [$found getHeight]]}]
}
close $in
if {$components == 0} { stop "$::env(FLOORPLAN_DEF) has no components" }
lassign [box_um $block [$block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
if {$core_area <= 0} {
    lappend problems "no core area"
} else {
    set percent [expr {100.0 * $area / $core_area}]
    puts [format "info  utilization at floorplan %.2f%% of %.2f by %.2f um" $percent [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    if {[info exists pin_list]} {
        # A layout in an earlier one's slot is held to that die and its pins.
        set listed {}
        if {[catch {open $pin_list r} in]} { stop "missing $pin_list" }
        while {[gets $in line] >= 0} {
            switch -- [lindex $line 0] {
                die { lassign [lrange $line 1 2] listed_width listed_height }
                pin { dict set listed [lindex $line 1] [lrange $line 2 end] }
            }
        }
        close $in
        lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
        if {![info exists listed_width] || abs($die_x1 - $die_x0 - $listed_width) > 0.001 ||
            abs($die_y1 - $die_y0 - $listed_height) > 0.001} {
            lappend problems [format "die %.3f by %.3f um, not that of %s" [expr {$die_x1 - $die_x0}] \
                [expr {$die_y1 - $die_y0}] $pin_list]
        }
        foreach bterm [$block getBTerms] {
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            if {![dict exists $listed $name]} {
                lappend problems "$name is not in $pin_list"
                continue
            }
            lassign [dict get $listed $name] direction layer x y width height
            set boxes {}
            foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend boxes $box } }
            lassign [box_um $block [lindex $boxes 0]] bx0 by0 bx1 by1
            if {[llength $boxes] != 1 || [[[lindex $boxes 0] getTechLayer] getName] ne $layer ||
                abs(($bx0 + $bx1) / 2 - $x) > 0.001 || abs(($by0 + $by1) / 2 - $y) > 0.001 ||
                abs($bx1 - $bx0 - $width) > 0.001 || abs($by1 - $by0 - $height) > 0.001} {
                lappend problems "$name is not where $pin_list places it"
            }
            dict unset listed $name
        }
        foreach name [dict keys $listed] { lappend problems "$name of $pin_list is no port" }
        verdict "die and pins of $pin_list" $problems
    } else {
        if {abs($percent - 100.0 * $utilization) > 1.0} {
            lappend problems [format "utilization %.2f%%, target %.0f%%" $percent [expr {100.0 * $utilization}]]
        }
        set ratio [expr {($x1 - $x0) / ($y1 - $y0)}]
        if {abs($ratio / $aspect_ratio - 1.0) > 0.03} {
            lappend problems [format "core %.2f by %.2f um is %.3f:1, target %.1f:1" \
                [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio $aspect_ratio]
        }
        verdict "outline and utilization" $problems
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

lassign [box_um $block [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set counts {}
foreach inst $macros { dict incr counts [[$inst getMaster] getName] }
foreach {master expected} {fakeram_256x128 3 fakeram_256x64 4} {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $expected} { lappend problems "$found $master, expected $expected" }
}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name stands in [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
        lappend problems "$name lies outside the core"
    }
    if {$master eq "fakeram_256x128" && abs($y0 - $core_y0) > 0.001} { lappend problems "$name is not flush with the south edge" }
    if {$master eq "fakeram_256x64" && abs($y1 - $core_y1) > 0.001} { lappend problems "$name is not flush with the north edge" }
}
verdict "macro count, orientation and edges" $problems

# Macros stand apart by two halos at least, and pin edges that face each
# other leave a channel. The fakeram pins lie on the west edge at R0.
set problems {}
foreach a $macros {
    lassign [box_um $block [$a getBBox]] ax0 ay0 ax1 ay1
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        lassign [box_um $block [$b getBBox]] bx0 by0 bx1 by1
        if {$ay1 <= $by0 || $by1 <= $ay0} continue
        if {$ax1 <= $bx0} {
            set gap [expr {$bx0 - $ax1}]
            set facing [expr {[$a getOrient] eq "MY" || [$b getOrient] eq "R0"}]
        } elseif {$bx1 <= $ax0} {
            set gap [expr {$ax0 - $bx1}]
            set facing [expr {[$b getOrient] eq "MY" || [$a getOrient] eq "R0"}]
        } else {
            lappend problems "[$a getName] overlaps [$b getName]"
            continue
        }
        set least [expr {$facing ? $least_channel : 2 * $macro_halo}]
        if {$gap < $least - 0.001} {
            lappend problems [format "%s and %s stand %.2f um apart, need %.2f" [$a getName] [$b getName] $gap $least]
        }
    }
}
verdict "macro spacing and channels" $problems

set problems {}
set keep_outs {}
foreach macro $macros {
    lassign [box_um $block [$macro getBBox]] mx0 my0 mx1 my1
    lappend keep_outs [$macro getName] [expr {$mx0 - $macro_halo + 0.001}] [expr {$my0 - $macro_halo + 0.001}] \
        [expr {$mx1 + $macro_halo - 0.001}] [expr {$my1 + $macro_halo - 0.001}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um $block [$inst getBBox]] x0 y0 x1 y1
    foreach {name kx0 ky0 kx1 ky1} $keep_outs {
        if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
            lappend problems "[$inst getName] inside the keep-out of $name"
        }
    }
}
verdict "macro keep-outs of $macro_halo um" $problems

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

lassign [box_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set problems {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        rp_*    { set side west }
        fab_*   { set side east }
        snp_*   { set side north }
        default { set side south }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr placed_pins
            lassign [box_um $block $box] x0 y0 x1 y1
            set at [expr {$x0 <= $die_x0 + 0.001 ? "west" : $x1 >= $die_x1 - 0.001 ? "east" :
                          $y0 <= $die_y0 + 0.001 ? "south" : $y1 >= $die_y1 - 0.001 ? "north" : "inside"}]
            if {$at ne $side} { lappend problems "$name on the $at edge, expected $side" }
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend problems "$name on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$placed_pins == 0} { lappend problems "no signal pin is placed" }
verdict "pin sides and layers" $problems

set problems {}
lassign $signal_layers low high
foreach layer [list $low $high] {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || [$found getRoutingLevel] > $top_signal} { lappend problems "signal layer $layer is above M7" }
}
set supply_layers {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL"} continue
            if {$supply} {
                dict set supply_layers [$net getName] [$layer getName] 1
            } elseif {[$layer getRoutingLevel] > $top_signal} {
                lappend problems "signal net [$net getName] has a wire on [$layer getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers $net $layer]} { lappend problems "$net has no strap on $layer" }
    }
    set bterm [$block findBTerm $net]
    set on_m9 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { if {[[$box getTechLayer] getName] eq "M9"} { set on_m9 1 } }
        }
    }
    if {!$on_m9} { lappend problems "$net has no pin on M9" }
}
verdict "signals on M1 to M7, M8 and M9 for power" $problems

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net NULL
            foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
        } else {
            break
        }
    }
    return ""
}

# The next scan input or scan-out port behind a net, through repeaters.
proc next_in_chain {net} {
    set front [list $net]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set ahead {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[is_repeater [$inst getMaster]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ahead [$out getNet] }
                    }
                }
            }
        }
        set front $ahead
    }
    return {}
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] $inst }
}
set problems {}
set seen {}
set chain_count [expr {$scan_core_chains + 1}]
if {[dict size $flops] == 0} { lappend problems "no scan flop" }
for {set k 0} {$k < $chain_count} {incr k} {
    set expected [expr {$k == $scan_ring_chain ? "ring_clk" : "clk"}]
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "no scan_in\[$k\]"
        continue
    }
    set net [$bterm getNet]
    set members {}
    set ending ""
    while {1} {
        set next [next_in_chain $net]
        if {$next eq ""} { set ending "a break"; break }
        lassign $next kind what
        if {$kind eq "port"} { set ending $what; break }
        if {[dict exists $seen [$what getName]]} { set ending "a loop at [$what getName]"; break }
        dict set seen [$what getName] $k
        lappend members $what
        set net [[$what findITerm QN] getNet]
        if {$net eq "NULL"} { set ending "an open QN"; break }
    }
    if {$ending ne "scan_out\[$k\]"} {
        lappend problems "chain $k ends in $ending after [llength $members] flops"
    }
    set clocks {}
    foreach inst $members { dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1 }
    if {[dict keys $clocks] ne [list $expected]} {
        lappend problems "chain $k is clocked by [dict keys $clocks], expected $expected"
    }

    # A synchronizer's first stage hands over to its own second stage only.
    for {set i 0} {$i < [llength $members]} {incr i} {
        set name [[lindex $members $i] getName]
        if {![string match $sync_first_pattern $name]} continue
        set next_name [string map $sync_stage_map $name]
        if {$i == [llength $members] - 1} {
            lappend problems "chain $k ends on synchronizer stage $name"
        } elseif {[[lindex $members [expr {$i + 1}]] getName] ne $next_name} {
            lappend problems "chain $k follows $name with [[lindex $members [expr {$i + 1}]] getName]"
        }
    }
    puts [format "info  chain %d on %s, %d flops" $k $expected [llength $members]]
}
set unstitched [expr {[dict size $flops] - [dict size $seen]}]
if {$unstitched} { lappend problems "$unstitched scan flops in no chain" }
verdict "$chain_count scan chains, one clock each" $problems

puts "check_floorplan: $faults failed"
exit [expr {$faults ? 1 : 0}]
