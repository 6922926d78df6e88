# ----------------------------------------------------------------------------
# eco3_function.tcl
# Functional patch of the ECO tried for release 1.3
# ----------------------------------------------------------------------------

# The ECO tried for release 1.3 (eco3/trial/eco.mk, outside the build)
# patches the routed database of release 1.2 with the stage of release 1.2
# (flow/eco2_function.tcl), which stays as released. Its new
# nets carry the prefix eco3_net_, the S2 clock gate, which release 1.2
# already resized for clock slew, keeps its size and site, and each routing
# call is followed by further calls while markers remain.

# The router stops a call once its count of markers no longer falls. On
# this patch the first call left 2,227 markers after five rounds, and the
# extraction then refused the shorts, so each routing call is followed by
# further calls, which go on from the wires left, until no marker remains.
# The second and third calls each still left 105.
proc route_until_clean {} {
    for {set call 1} {$call <= 4} {incr call} {
        set in [open $::reports/function_drc.rpt r]
        set text [read $in]
        close $in
        set markers [regexp -all -line {^\s*violation type} $text]
        if {$markers == 0} return
        puts "eco3_function: $markers routing markers after call $call, routing again"
        detailed_route \
            -output_drc $::reports/function_drc.rpt \
            -droute_end_iter $::route_iterations \
            -bottom_routing_layer [lindex $::signal_layers 0] \
            -top_routing_layer [lindex $::signal_layers 1] \
            -verbose 1
    }
}

set path flow/eco2_function.tcl
set in [open $path r]
set text [read $in]
close $in
foreach {from to} {
    {string match eco2_net_* $name}                                    {string match eco3_net_* $name}
    {foreach {name master_name} {u_snoop_filter.u_cg_s2.u_icg ICGx5_ASAP7_75t_L}} {foreach {name master_name} {}}
    "-verbose 1\n\n# Repair held the release's cells"                  "-verbose 1\nroute_until_clean\n\n# Repair held the release's cells"
    "-verbose 1\n\nset antenna_violations"                            "-verbose 1\nroute_until_clean\n\nset antenna_violations"
} {
    if {[string first $from $text] < 0} {
        puts stderr "eco3_function: '$from' is not in $path"
        exit 1
    }
    set text [string map [list $from $to] $text]
}
eval $text
