# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings of the 1 GHz grade by stage
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl. Only the values that differ stand here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and pins of release 1.2, whose slot in the hub the grade takes
set pin_list grade/pins.txt

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The snoop capture registers take the LVT SDFHx4, whose hold time at FF is
# 5 to 7 ps below that of the smaller scan flops for the same setup at SS.
# Their pins leave 150 ps, in which hold at FF and setup at SS barely meet.
set port_register_patterns {u_snoop_port.in_data* u_snoop_port.in_valid*}
set port_register_master   SDFHx4_ASAP7_75t_L

# Repair may resize scan flops only to that master, so that it keeps the
# snoop capture registers at it. Other flops stay as mapped unless repair
# takes them to it.
lappend dont_use SDFHx1_ASAP7_75t_* SDFHx2_ASAP7_75t_* SDFHx3_ASAP7_75t_* SDFHx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The snoop ports keep 150 ps of the cycle inside the block, and the 5% OCV
# derates open a gap between the early and late arrival of about 17% of the
# insertion delay at each end of a port path. LVT tree cells cut the
# insertion delay and with it that gap.
set clock_root_buffer  BUFx24_ASAP7_75t_L
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Larger leaf clusters and strong buffers alone take levels off the tree,
# and a looser skew bound spares the padding of ungated branches, which hold
# the port registers, against the gated ones.
set clock_cluster      32
set clock_diameter     60
set clock_max_skew     40

# The snoop capture registers take their clock about 26 ps ahead of the
# mean arrival at SS, within the 30 ps that port registers may stand from
# it. That lead costs 26 ps of setup at SS and gives about 19 ps of hold at
# FF, which saves one hold buffer of about 10 ps at FF and 20 ps at SS on
# each capture path. A group of fewer than seven joins a larger one. A
# buffer that drives one or two gives little lead at any size, and a group
# of six under a leaf fed from another leaf found no feed between 0.6 ps and
# the 28 ps cap, so its registers kept a full set of hold buffers and
# missed setup at SS by 3.3 ps.
set capture_lead_patterns $port_register_patterns
set capture_lead          26
set capture_lead_max      28
set capture_lead_least    7
set capture_lead_buffers  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                           BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                           BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold padding in LVT buffers alone, and no RVT delay cell at any stage, so
# that setup repair cannot size one back. A snoop capture register must see
# about 50 ps from its pin at FF and at most about 80 ps at SS. Delay cells
# are 1.9 to 2.1 times as slow at SS as at FF, RVT and LVT alike, LVT
# buffers 1.7.
set hold_dont_use {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R HB*_ASAP7_75t_L}
lappend dont_use HB*_ASAP7_75t_R

# Hold aim lowered from 8 ps, since every ps of hold margin at the snoop
# capture registers costs about 1.8 ps of setup at SS there.
set hold_margin     4

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Where hold at FF and setup at SS cannot both be met, hold is cured first,
# since a hold miss fails at any clock. The repair then pads only to the aim.
set eco_hold_margin 4
set hold_over_setup 1

# Sizes that the ECO may give buffers on the snoop capture paths, where
# hold at FF has more than its margin and setup at SS less than its aim
set capture_trade_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                           BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Markers that detailed routing leaves at a pin are cleared by routing the
# nets there again in the ECO's incremental routing.
set eco_reroute_markers 1
