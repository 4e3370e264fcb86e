# LAST SETUP MISSES
# After the two setup passes a few register paths can still miss at slow. On run R30 pass 2 ended at
# -0.027 ns on two endpoints, the interpolator's s2_horner[3] to s3_horner[16] and [15], through 30 gates of
# the Horner multiply; the next endpoints were at +0.017 ns. The buffer rules of the setup stage have
# nothing left to act on there, and a whole third pass made other paths slower on run R26 (its 117 rerouted
# nets moved the AGC's paths by 0.04 ns). This stage therefore only sizes gates, to a margin of 0.08 ns, on
# parasitics extracted from its input, and routes again only the nets of changed cells and the nets on a
# non-default rule, which an incremental detailed route would leave in pieces (eco_nets.tcl).
source flow/common.tcl
load_stage 9_eco_setup2.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_last_$corner.spef
}
write_stage_report eco_last_before

proc cell_nets {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [cell_nets $inst]]
}

remove_fillers
global_route -start_incremental
# repair_timing with "sizeup,swap" and a margin of 0.05 ns swapped pins on 18 cells of R30's database and
# sized none, and the rerouted database read -0.025 ns on five interpolator endpoints, so the moves are
# chosen here one by one on the timing graph (eco_last_sizing.tcl), in rounds until a round keeps none.
source flow/eco_last_sizing.tcl
for {set round 0} {$round < 6 && [llength [last_sizing 0.08]] > 0} {incr round} {}
repair_timing -hold -hold_margin 0.05 -max_utilization 95

# Unchanged cells are locked while the resized ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set dirty [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set dirty [$net getName] $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    puts "last setup ECO: [$inst getName] [[$inst getMaster] getName]"
    set iterms [$inst getITerms]
  } else {
    set iterms {}
    foreach iterm [$inst getITerms] old [lindex $before($name) 2] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $old} {
        lappend iterms $iterm
      }
    }
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
if {$changed == 0} {
  puts "last setup ECO: no cell changed"
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last setup ECO: $changed new, resized or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_last.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_last_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_last_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_last_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_last.odb
set handle [open $build/reports/eco_last.txt w]
puts $handle "cells changed $changed  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_last_drc.rpt] \n] violation*]]"
close $handle
