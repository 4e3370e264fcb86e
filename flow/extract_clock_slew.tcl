# Parasitics of the last ECO stage's database for the clock-pin slew ECO, in a session of their own, since
# extraction drops the router's patches from the database that the ECO then edits.
source flow/common.tcl
load_stage 9_eco_skew.odb 1
write_corner_spef $build/eco_clock_slew
