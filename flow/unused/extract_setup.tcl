# Parasitics of the setup ECO's input database (the path ECO's for pass 1, pass 1's for pass 2), in a session of their own, since extraction
# drops the router's patches from the database that the ECO then edits.
source flow/common.tcl
load_stage $::env(SETUP_INPUT) 1
write_corner_spef $build/$::env(SETUP_STAGE)
