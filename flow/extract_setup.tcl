# Parasitics of the path ECO's database for the setup ECO, in a session of their own, since extraction
# drops the router's patches from the database that the ECO then edits.
source flow/common.tcl
load_stage 9_eco_paths.odb 1
write_corner_spef $build/eco_setup
