# ----------------------------------------------------------------------------
# eco2_residue.tcl
# Second round of the timing ECO stage, release 1.2
# ----------------------------------------------------------------------------

# The timing ECO stage (flow/eco.tcl) stays as released with release 1.0.
# Release 1.2 runs it a second time on its own output, since its incremental
# routing moves neighbouring nets and can leave a few new misses: in the
# trial of the clock drivers' LVT twins (run record eco2_function), the
# first round left one setup end at -0.3 ps and one slew pin at 346 ps
# against 320 on a net that its router had moved, and a second round left
# none. The stage's text is read and its database, report and work files
# are renamed, so that the first round's outputs stay as they are; a
# second round with nothing to repair writes the database through unchanged.

set path flow/eco.tcl
set in [open $path r]
set text [read $in]
close $in
foreach {from to} {
    {set source  $build_dir/11_detail_route.odb} {set source  $build_dir/12_eco.odb}
    {set target  12_eco}                         {set target  12_residue}
    {set report  $reports/eco.rpt}               {set report  $reports/eco_residue.rpt}
    {set spef    $build_dir/eco/eco.spef}        {set spef    $build_dir/eco/residue.spef}
    {$reports/congestion_eco.rpt}                {$reports/congestion_residue.rpt}
    {$reports/eco_drc.rpt}                       {$reports/residue_drc.rpt}
} {
    if {[string first $from $text] < 0} {
        puts stderr "eco2_residue: '$from' is not in $path"
        exit 1
    }
    set text [string map [list $from $to] $text]
}
eval $text
