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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire value (51 ohm/um) is for M3. The tree is
# estimated on M5 (19 ohm/um), where its trunks are routed.
set clock_wire_layer  M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# Slew at the register pins is held under the sign-off limit of 60 ps at TT
# with room for routing, at the slow corner where the tree is built. The
# router takes the slew aim and skew bound through its own options.
set clock_sink_slew   55
set clock_cluster     16
set clock_diameter    40
set clock_max_skew    25

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Corner names of the repair session and their libraries
set repair_corners    {slow SS fast FF}
set setup_margin      15

# Hold is repaired on estimated wires and judged on extracted ones. Over the
# endpoints within 30 ps after global routing, extraction took up to 6.8 ps
# from 99.9% of them (hold_margin.py, run hold_buffers), and sign-off's own
# extraction read 1.1 ps below the flow's, so 8 ps covers all but a few
# endpoints. Those few lie well above the margin when routed, and the ECO
# stage mends any that end below zero.
set hold_margin       8

# Hold padding uses RVT delay cells and buffers alone, which keeps the RVT
# share of instances up and leakage down.
set hold_dont_use     {BUF*_ASAP7_75t_L HB*_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks kept back from global routing, so that
# detailed routing finds room for pin access on M2 and M3.
set route_adjustment  {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set clock_layers      {M4 M7}
set antenna_margin    10
set route_iterations  64

# Fill from the widest cell down, decap cells first, so that the rails get
# their charge wherever the rows have room. Gaps beside LVT cells take LVT
# fill, since the LVT implant must run on without a break.
set fill_cells        {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Repair aims on extracted wires. Every hold end under the hold aim is
# padded to it, not only those below zero. This extraction read hold up to
# 3.5 ps above sign-off's at the table macros' write data (commit 7867fc3),
# and the chip's flat timing can read hold inside the block a few ps worse
# than the block alone, so 8 ps leaves about 5 ps at sign-off for the chip.
# Setup read about 17 ps below sign-off's (commit e982768).
set eco_setup_margin  5
set eco_hold_margin   8
