# ----------------------------------------------------------------------------
# power_grid.tcl
# VDD and VSS grid from the rails to the M9 pins
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/2_taps.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)

# M6 and M8 both run east-west, so M7 straps join them.
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -pitch $pdn(m7_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(cut_m6_m7)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_m8_m9)

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 bars across the whole macro, and its
# obstructions end at M4, so M5 straps over the macro take them up to M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $pdn(macro_m5_width) \
    -pitch $pdn(macro_m5_pitch) -offset $pdn(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 3_power_grid
