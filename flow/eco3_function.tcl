# ----------------------------------------------------------------------------
# eco3_function.tcl
# Functional patch with new registers, release 1.3
# ----------------------------------------------------------------------------

# Release 1.3 patches the routed database of release 1.2 with the stage of
# release 1.2 (flow/eco2_function.tcl), which stays as released. Its new
# nets carry the prefix eco3_net_, and the S2 clock gate, which release 1.2
# already resized for clock slew, keeps its size and site.

set path flow/eco2_function.tcl
set in [open $path r]
set text [read $in]
close $in
foreach {from to} {
    {string match eco2_net_* $name}                                    {string match eco3_net_* $name}
    {foreach {name master_name} {u_snoop_filter.u_cg_s2.u_icg ICGx5_ASAP7_75t_L}} {foreach {name master_name} {}}
} {
    if {[string first $from $text] < 0} {
        puts stderr "eco3_function: '$from' is not in $path"
        exit 1
    }
    set text [string map [list $from $to] $text]
}
eval $text
