# ----------------------------------------------------------------------------
# handoff_abstract.tcl
# Abstract and netlists of the final layout
# ----------------------------------------------------------------------------

source flow/stage.tcl
set handoff $build_dir/handoff
file mkdir $handoff

read_kit $report_corner
read_db $build_dir/12_final.odb

# Every layer that carries metal is blocked across the die, so that no chip
# wire crosses the block.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# Physical cells carry no logic: taps, decap and fill are left out of the
# logical netlist and kept in the physical one.
set physical {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "handoff_abstract: physical masters $physical"

write_verilog -remove_cells $physical $handoff/$design.v
write_verilog $handoff/${design}_phys.v
