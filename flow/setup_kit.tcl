#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# setup_kit.tcl
# RVT and LVT library set from the ASAP7 kit
# ----------------------------------------------------------------------------

if {$argc != 1} {
    puts stderr "usage: setup_kit.tcl OUTPUT_DIR"
    exit 2
}
set output [file normalize [lindex $argv 0]]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "setup_kit: FLOW_HOME is not set"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Selection
# ----------------------------------------------------------------------------

# Only these two thresholds exist in the set, so synthesis and repair can never
# choose SLVT or SRAM cells whatever a don't-use list says.
set thresholds {RVT LVT}
set corners    {SS TT FF}
set groups     {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120
                SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123}
set macros     {fakeram_256x128 fakeram_256x64}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc need {path} {
    if {![file readable $path]} {
        puts stderr "setup_kit: missing $path"
        exit 1
    }
    return $path
}

proc copy_text {source target} {
    if {[file extension $source] eq ".gz"} {
        set in [open "|gzip -dc [list $source]" r]
    } else {
        set in [open $source r]
    }
    set out [open $target.part w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    fcopy $in $out
    close $in
    close $out
    file rename -force $target.part $target
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

file delete -force $output/lib $output/lef
foreach corner $corners {
    file mkdir $output/lib/$corner
    foreach vt $thresholds {
        foreach group $groups {
            set stem [format $group $vt $corner]
            set candidates [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$stem.lib*]
            if {[llength $candidates] != 1} {
                puts stderr "setup_kit: expected one file for $stem, found [llength $candidates]"
                exit 1
            }
            set name [regsub {_nldm_[0-9]+$} $stem ""]
            copy_text [lindex $candidates 0] $output/lib/$corner/asap7sc7p5t_$name.lib
        }
    }

    # The fakeram views are typical only. Each corner gets the same file, and
    # the constraints derate these instances by 10 percent for it.
    foreach macro $macros {
        copy_text [need $platform/lib/NLDM/$macro.lib] $output/lib/$corner/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

file mkdir $output/lef
copy_text [need $platform/lef/asap7_tech_1x_201209.lef] $output/lef/asap7_tech.lef
foreach vt $thresholds {
    set tag [string index $vt 0]
    copy_text [need $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef] $output/lef/asap7sc7p5t_$vt.lef
}
foreach macro $macros {
    copy_text [need $platform/lef/$macro.lef] $output/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Audit
# ----------------------------------------------------------------------------

# Every cell must end in _R or _L. A stray SLVT (_SL) or SRAM cell stops the set-up.
set count 0
foreach file [glob $output/lib/*/asap7sc7p5t_*.lib] {
    set in [open $file r]
    set text [read $in]
    close $in
    foreach {match cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        if {![regexp {_ASAP7_75t_[RL]$} $cell]} {
            puts stderr "setup_kit: $cell in $file is neither RVT nor LVT"
            exit 1
        }
        incr count
    }
}
foreach file [glob $output/lef/asap7sc7p5t_*.lef] {
    set in [open $file r]
    set text [read $in]
    close $in
    foreach {match cell} [regexp -all -inline {\nMACRO\s+([A-Za-z0-9_]+)} $text] {
        if {![regexp {_ASAP7_75t_[RL]$} $cell]} {
            puts stderr "setup_kit: $cell in $file is neither RVT nor LVT"
            exit 1
        }
    }
}

set stamp [open $output/kit.done w]
puts $stamp "platform $platform"
puts $stamp "thresholds $thresholds"
puts $stamp "corners $corners"
puts $stamp "cells $count"
close $stamp
puts "setup_kit: $count cell views in $output"
