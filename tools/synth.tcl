# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of the partitioner
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl FILELIST OUTPUT_DIR [THREADS] [NAME=VALUE ..]
# The words after the thread count are parameters of the top module. With
# SYNTH_BY_MODULE=1 in the environment the units are kept apart, for a count
# of cells by module; that netlist is not for the flow.

source flow/settings.tcl

lassign $argv filelist output threads
if {$threads eq ""} { set threads 4 }
set parameters [lrange $argv 3 end]
file mkdir $output
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty [kit_libs $synth_corner]
read_lef -tech $tech_lef
read_lef -library $cell_lefs
set_dont_use $synth_dont_use

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set in [open $filelist r]
set sources [lsearch -all -inline -not [split [string trim [read $in]] "\n"] ""]
close $in

set options [list -top $design -unit_per_file]
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$sources

# ----------------------------------------------------------------------------
# Register policy
# ----------------------------------------------------------------------------

# Registers keep their names and values from the RTL, because the sign-off
# RTL check pairs them by name and cannot follow joined or inverted ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No clock gates beyond those that the RTL instantiates.
set_clock_gating -off

if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)} {
    set_keep_hierarchy -all
}

link_design $design

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
    puts stderr "synth: no instantiated clock gate found"
    exit 1
}
set_dont_touch $gates

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $synth_sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $output/stages
report_results
report_cell_usage
report_design_area

write_netlist $output/$design.v
write_register_record $output/$design.registers.tsv
stat > $output/$design.stat.txt
