# Parasitics of the routed database for the ECO stage, in a session of their own, since extraction
# drops the router's patches from the database that the ECO then edits.
source flow/common.tcl
load_stage 9_route.odb 1
write_corner_spef $build/eco
