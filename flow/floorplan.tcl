# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macro placement and pins of the partitioner
# ----------------------------------------------------------------------------

source flow/stage.tcl

read_kit $report_corner
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc constraints/dap_func.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops count at the area of their scan twins, since the swap follows.
set twin [dict create {*}$scan_map]
set lib_db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $twin [$master getName]]} {
        set master [$lib_db findMaster [dict get $twin [$master getName]]]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Height in steps of 2.16 um (8 rows, 45 M4 tracks), so that a macro flush
# with the north edge keeps its pins on the M4 tracks. Width in steps of 0.432 um.
set row_step 2.16
set col_step 0.432
if {[info exists pin_list]} {
    # A layout that takes an earlier one's slot keeps its die and pins.
    set listed_pins {}
    set in [open $pin_list r]
    while {[gets $in line] >= 0} {
        switch -- [lindex $line 0] {
            die { lassign [lrange $line 1 2] listed_width listed_height }
            pin { lappend listed_pins [lrange $line 1 end] }
        }
    }
    close $in
    set core_width  [expr {$listed_width - 2 * $core_margin}]
    set core_height [expr {$listed_height - 2 * $core_margin}]
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {$row_step * round(sqrt($core_target / $aspect_ratio) / $row_step)}]
    set core_width  [expr {$col_step * round($core_target / $core_height / $col_step)}]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------------

# South edge, west half. The device table faces the ingress column, and the
# two mask tables face each other across the select channel.
proc only {insts pattern} {
    set found [lsearch -all -inline -glob [lmap inst $insts { list [$inst getName] $inst }] $pattern]
    if {[llength $found] != 1} {
        puts stderr "floorplan: expected one macro named $pattern, found [llength $found]"
        exit 1
    }
    return [lindex $found 0 1]
}

# Snapping rounds away from the neighbour, so no channel shrinks.
proc snap_up {value step} { expr {$step * ceil($value / $step - 1e-9)} }
proc snap_down {value step} { expr {$step * floor($value / $step + 1e-9)} }

set tables [insts_of fakeram_256x128]
set ways   [insts_of fakeram_256x64]
if {[llength $tables] != 3 || [llength $ways] != 4} {
    puts stderr "floorplan: expected 3 fakeram_256x128 and 4 fakeram_256x64, found [llength $tables] and [llength $ways]"
    exit 1
}
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]
set way_width [um [[[lindex $ways 0] getMaster] getWidth]]
set way_height [um [[[lindex $ways 0] getMaster] getHeight]]
set pair_gap [expr {2 * $macro_halo}]

set devtab_x [snap_up [expr {$core_x0 + $ingress_width}] $col_step]
set rmask_x  [snap_up [expr {$devtab_x + $table_width + $pair_gap}] $col_step]
set wmask_x  [snap_up [expr {$rmask_x + $table_width + $select_channel}] $col_step]
set placements [list \
    [only $tables *devtab*] $devtab_x $core_y0 R0 \
    [only $tables *rmask*]  $rmask_x  $core_y0 MY \
    [only $tables *wmask*]  $wmask_x  $core_y0 R0]

# ----------------------------------------------------------------------------
# Snoop-filter macros
# ----------------------------------------------------------------------------

# North edge, east half, under the snoop pins. Ways 0 and 1 face each other
# across one channel, ways 2 and 3 across the next, and the snoop port
# registers take the column at the east end.
set way_y  [expr {$core_y1 - $way_height}]
set way3_x [snap_down [expr {$core_x1 - $snoop_port_width - $way_width}] $col_step]
set way2_x [snap_down [expr {$way3_x - $snoop_channel - $way_width}] $col_step]
set way1_x [snap_down [expr {$way2_x - $pair_gap - $way_width}] $col_step]
set way0_x [snap_down [expr {$way1_x - $snoop_channel - $way_width}] $col_step]
lappend placements \
    [lindex $ways 0] $way0_x $way_y MY \
    [lindex $ways 1] $way1_x $way_y R0 \
    [lindex $ways 2] $way2_x $way_y MY \
    [lindex $ways 3] $way3_x $way_y R0

# The two clusters may share a column only where the tables end below the ways.
set table_top [expr {$core_y0 + $table_height}]
if {$table_top + $least_channel > $way_y && $way0_x < $wmask_x + $table_width + $least_channel} {
    puts stderr [format "floorplan: snoop ways at x %.2f meet the mask table ending at x %.2f" \
        $way0_x [expr {$wmask_x + $table_width}]]
    exit 1
}

foreach {inst x y orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_width  [expr {$core_x1 + $core_margin}]
set die_height [expr {$core_y1 + $core_margin}]

if {[info exists pin_list]} {
    set placed 0
    foreach pin $listed_pins {
        lassign $pin name direction layer x y width height
        set port [[block] findBTerm $name]
        if {$port eq "NULL" || [$port getIoType] ne $direction} {
            puts stderr "floorplan: listed pin $name ($direction) is no such port of $design"
            exit 1
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    if {$placed != [llength [[block] getBTerms]]} {
        puts stderr "floorplan: $placed pins listed in $pin_list, $design has [llength [[block] getBTerms]] ports"
        exit 1
    }
    puts "floorplan: $placed pins placed from $pin_list"
} else {
    set west_ports  [get_ports {rp_*}]
    set east_ports  [get_ports {fab_*}]
    set north_ports [get_ports {snp_*}]
    set south_ports [get_ports {clk rst_n ring_* scan_* test_mode}]

    set north_from $way0_x
    set north_to   [expr {$die_width - 2.0}]

    set_io_pin_constraint -pin_names $west_ports  -region left:*
    set_io_pin_constraint -pin_names $east_ports  -region right:*
    set_io_pin_constraint -pin_names $north_ports -region top:$north_from-$north_to
    set_io_pin_constraint -pin_names $south_ports -region bottom:*

    # Snoop pins stand over the channels and the port column, not over the ways,
    # whose tops meet the north edge and leave no room to turn down.
    set excluded {}
    foreach {x} [list $way0_x $way1_x $way2_x $way3_x] {
        lappend excluded -exclude top:[expr {$x - $macro_halo}]-[expr {$x + $way_width + $macro_halo}]
    }
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2.0 {*}$excluded
}

save_stage 1_floorplan
