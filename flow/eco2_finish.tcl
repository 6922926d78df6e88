# ----------------------------------------------------------------------------
# eco2_finish.tcl
# Fill, final database and netlist, release 1.2
# ----------------------------------------------------------------------------

# The finish stage (flow/finish.tcl) stays as released with release 1.0 and
# reads the first round of the timing ECO stage. Release 1.2 finishes the
# second round's database (flow/eco2_residue.tcl) instead.

set path flow/finish.tcl
set in [open $path r]
set text [read $in]
close $in
set from {open_stage $build_dir/12_eco.odb}
if {[string first $from $text] < 0} {
    puts stderr "eco2_finish: '$from' is not in $path"
    exit 1
}
eval [string map [list $from {open_stage $build_dir/12_residue.odb}] $text]
