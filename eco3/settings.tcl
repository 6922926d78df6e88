# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings of release 1.3 by stage
# ----------------------------------------------------------------------------
# Read after flow/settings.tcl. Only the values that differ stand here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and pins of release 1.2, whose slot in the hub release 1.3 takes, from
# the pin list that the grade takes too (make grade-pins). Without it the
# floorplan sizes the die from the synthesized area and places the pins
# anew: a first layout came out 0.432 um wider, with 506 pins moved.
set pin_list grade/pins.txt
