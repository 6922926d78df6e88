# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/5_global_place.odb

set scan_order location
source flow/scan_chains.tcl

# Ties that drove the scan outputs and now drive nothing
foreach inst [[block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set used 1 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {!$used} {
        puts "scan_stitch: removed unused [$inst getName]"
        odb::dbInst_destroy $inst
    }
}

save_stage 6_scan_stitch
