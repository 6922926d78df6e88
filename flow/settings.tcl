# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings of the partitioner by stage
# ----------------------------------------------------------------------------
# Paths count from the repository root, where every stage runs.

set design      dap
set build_dir   build/$design
set kit_dir     build/kit

# ----------------------------------------------------------------------------
# Library set
# ----------------------------------------------------------------------------

set macro_masters {fakeram_256x128 fakeram_256x64}

# Liberty of one corner, standard cells first, since the first file sets the
# time unit (ps) and the fakeram views are in ns.
proc kit_libs {corner} {
    global kit_dir macro_masters
    set files [lsort [glob $kit_dir/lib/$corner/asap7sc7p5t_*.lib]]
    foreach macro $macro_masters { lappend files $kit_dir/lib/$corner/$macro.lib }
    return $files
}

set tech_lef   $kit_dir/lef/asap7_tech.lef
set cell_lefs  [list $kit_dir/lef/asap7sc7p5t_RVT.lef $kit_dir/lef/asap7sc7p5t_LVT.lef \
                     $kit_dir/lef/fakeram_256x128.lef $kit_dir/lef/fakeram_256x64.lef]

# No SLVT or SRAM cell is in the set at all. The list bars them again, the
# DFFHQx4 that has no scan twin, the asynchronous flop that no scan cell can
# replace, and the negative-edge flops.
set dont_use {*_ASAP7_75t_SL *_ASAP7_75t_SRAM DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
              DFFASRHQNx1_ASAP7_75t_* DFFLQN*_ASAP7_75t_* SDFL*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan cells enter after the floorplan, so synthesis maps to plain DFFHQN.
set synth_dont_use   [concat $dont_use {SDFH*_ASAP7_75t_*}]
set synth_sdc        constraints/dap_func.sdc
set synth_corner     SS

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site             asap7sc7p5t
set utilization      0.54
set aspect_ratio     2.0
set core_margin      2.16

# Keep-out round each macro, in um. Back-to-back macros stand two halos apart.
set macro_halo       2.16

# Columns of logic between the macros and the edges, in um
set ingress_width    16.0
set select_channel   16.0
set snoop_channel    15.0
set snoop_port_width 15.0
set least_channel    15.0

set signal_layers    {M2 M7}
set pin_layer_h      M4
set pin_layer_v      M5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn(rail_width)   0.018
set pdn(m5_width)     0.12
set pdn(m5_spacing)   0.072
set pdn(m5_pitch)     5.4
set pdn(m5_offset)    0.3
set pdn(m6_width)     0.288
set pdn(m6_spacing)   0.096
set pdn(m6_pitch)     5.4
set pdn(m6_offset)    0.513
set pdn(m7_width)     0.544
set pdn(m7_pitch)     21.6
set pdn(m7_offset)    2.0
set pdn(m8_width)     1.6
set pdn(m8_pitch)     21.6
set pdn(m8_offset)    3.0
set pdn(m9_width)     1.6
set pdn(m9_pitch)     21.6
set pdn(m9_offset)    5.0

# M5 over the macros' M4 supply pins
set pdn(macro_m5_width)  0.12
set pdn(macro_m5_pitch)  2.7
set pdn(macro_m5_offset) 1.0

# Cut pitches that the rules accept between the upper straps. pdngen's own
# arrays break the V6 and V8 spacing rules.
set pdn(cut_m6_m7)    0.078
set pdn(cut_m8_m9)    0.114

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_port_enable scan_en
set scan_core_chains 8
set scan_ring_chain  8

# Synchronizer flops, first stage by name and the name of its second stage
set sync_first_pattern *stage1*
set sync_stage_map     {stage1 stage2}

# Plain flop to scan twin. SDFH keeps the QN output of DFFHQN.
set scan_map {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.62
set port_buffer      BUFx2_ASAP7_75t_R
set report_corner    SS
