# ----------------------------------------------------------------------------
# stage.tcl
# Loading and saving of the layout between stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

proc read_kit {corner} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lib [kit_libs $corner] { read_liberty $lib }
}

# Wire values of the platform, from where the kit lies.
proc read_wire_values {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Modes: flow (functional constraints with the test ports left free), func
# and shift (the sign-off constraints as written).
proc open_stage {database {mode flow}} {
    global report_corner dont_use signal_layers
    if {![file readable $database]} {
        puts stderr "stage: missing $database"
        exit 1
    }
    read_kit $report_corner
    read_db $database
    read_sdc [expr {$mode eq "shift" ? "constraints/dap_shift.sdc" : "constraints/dap_func.sdc"}]
    read_wire_values
    set_dont_use $dont_use
    set_routing_layers -signal [join $signal_layers -]

    # The flow leaves the scan enable and test mode free, so that shift paths
    # get hold repair and scan_en gets a buffer tree. The sign-off modes hold
    # both by case analysis.
    if {$mode eq "flow"} { unset_case_analysis [get_ports {scan_en test_mode}] }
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
