# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by their SDFH scan twins
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/3_power_grid.odb

set lib_db [ord::get_db]
set enable_net [[[block] findBTerm $scan_port_enable] getNet]
if {$enable_net eq "NULL"} {
    puts stderr "scan_swap: port $scan_port_enable drives no net"
    exit 1
}

# The twins have SE and SI beside the pins of the plain flop, so the masters
# cannot be swapped in place. Each flop is made anew under its own name, on
# the same nets, with SE on the scan enable. SI stays open until stitching.
set swapped 0
dict for {plain scan} $scan_map {
    set master [$lib_db findMaster $scan]
    if {$master eq "NULL"} {
        puts stderr "scan_swap: no master $scan"
        exit 1
    }
    foreach inst [insts_of $plain] {
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create [block] $master $name]
        foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $enable_net
        incr swapped
    }
}

set left 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts stderr "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
if {$left} { exit 1 }

# Registers that the settings name by pattern take the master given there.
if {[info exists port_register_patterns]} {
    set master [$lib_db findMaster $port_register_master]
    set swapped_to 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        foreach pattern $port_register_patterns {
            if {![string match $pattern $name]} continue
            $inst swapMaster $master
            incr swapped_to
            break
        }
    }
    if {$swapped_to == 0} {
        puts stderr "scan_swap: no register matches $port_register_patterns"
        exit 1
    }
    puts "scan_swap: $swapped_to registers set to $port_register_master"
}

global_connect
puts "scan_swap: $swapped flops replaced"

save_stage 4_scan_swap
