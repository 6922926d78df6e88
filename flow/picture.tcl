# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture from a stage's DEF
# ----------------------------------------------------------------------------
# openroad -no_init -exit flow/picture.tcl, with DEF and PNG in the environment

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Rails and supply straps hide the cells, so only M3, M4, the cells and the pins are shown.
set hidden {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8} { lappend hidden -display_option [list Layers/$layer false] }
# Microns a pixel, 0.2 unless RESOLUTION is given
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution {*}$hidden $::env(PNG)
