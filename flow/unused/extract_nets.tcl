# Parasitics of the ECO stage's database for the long-net ECO, in a session of their own, since
# extraction drops the router's patches from the database that the ECO then edits.
source flow/common.tcl
load_stage 9_eco.odb 1
write_corner_spef $build/eco_nets
