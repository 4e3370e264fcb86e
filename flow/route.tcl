source flow/common.tcl
load_stage 8_grt.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# FILL CELLS
# Plain fill only, since decap cells beside some cells break the M1.b spacing rule.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -droute_end_iter 64 \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# The detailed route before any diode, kept so that the antenna rounds can be tried again without it.
write_db $build/9_droute.odb

# Diodes against what the router left, then the changed nets are routed again. On a detailed route the
# repair takes one iteration a round, as OpenROAD asks (GRT-0121). The clock trunks' non-default rule comes
# off first: with it on, the repair's incremental global route gave the rule up on one trunk to relieve
# congestion and then stopped with GRT-0183 (heap underflow in the maze router), with one iteration as
# with five (run R36b, runs/layout_r36.rst). The trunks keep the wires the detailed router drew under
# the rule; a trunk net that gets a diode is routed again under the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 \
    -output_drc $build/reports/route_drc.rpt -verbose 1
}

write_db $build/9_route.odb
estimate_parasitics -global_routing
write_stage_report route
set handle [open $build/reports/route.txt a]
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/route_drc.rpt] \n] violation*]]"
close $handle
