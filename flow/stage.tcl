# ----------------------------------------------------------------------------
# stage.tcl
# Loading and saving of the layout between stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# Options that only the installed router takes stand with the tools, in the
# file that PNR_HOOKS names. Without it each step runs on its plain options.
array set tool_options {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

proc tool_options {step} {
    global tool_options
    if {[info exists tool_options($step)]} { return $tool_options($step) }
    return {}
}

proc read_kit {corner} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [kit_libs $corner] { read_liberty $lib }
}

# Slow and fast corners in one session, for repair of setup and hold together
proc read_kit_corners {} {
    global tech_lef cell_lefs repair_corners
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    define_corners {*}[dict keys $repair_corners]
    dict for {name corner} $repair_corners {
        foreach lib [kit_libs $corner] { read_liberty -corner $name $lib }
    }
}

# Wire values of the platform, from where the kit lies. The platform gives
# clock wires 51 ohm/um, so the tree is estimated on M5, where it is routed.
proc read_wire_values {} {
    global clock_wire_layer
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# Modes: flow (functional constraints with the test ports left free), func
# and shift (the sign-off constraints as written).
# Corners: one (the report corner) or both (slow and fast).
proc open_stage {database {mode flow} {corners one}} {
    global report_corner dont_use signal_layers
    if {![file readable $database]} {
        puts stderr "stage: missing $database"
        exit 1
    }
    if {$corners eq "both"} {
        read_kit_corners
    } else {
        read_kit $report_corner
    }
    read_db $database
    read_constraints $mode
    read_wire_values
    set_dont_use $dont_use
    set_routing_layers -signal [join $signal_layers -]

    # The flow leaves the scan enable and test mode free, so that shift paths
    # get hold repair and scan_en gets a buffer tree. The sign-off modes hold
    # both by case analysis.
    if {$mode eq "flow"} { unset_case_analysis [get_ports {scan_en test_mode}] }
}

# Stages behind the clock tree set ::clock_tree_built first, so that the SDC
# propagates the clocks and counts port budgets from their arrival.
proc read_constraints {mode} {
    if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
    read_sdc [expr {$mode eq "shift" ? "constraints/dap_shift.sdc" : "constraints/dap_func.sdc"}]
}

proc report_mode {} {
    if {[info exists ::env(MODE)]} { return $::env(MODE) }
    return func
}

proc save_stage {name} {
    global build_dir
    file mkdir $build_dir
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc insts_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc um {dbu} { expr {double($dbu) / [[block] getDbUnitsPerMicron]} }
