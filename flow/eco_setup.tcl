# SETUP ECO AFTER THE PATH ECO
# The path ECO rebuilds buffer trees but sizes nothing, and the last timing repair ran before the
# long-net ECO had moved the error broadcast. On run R19 the worst paths after it ran through gates that
# no repair had seen on a failing path: an o21ai_1 driving five loads at a slew of 1.05 ns inside tap 8's
# product, a buf_1 and an o21ai_1 of fanout six behind error_first[1], and tap 8's phase[0] flop driving
# 0.32 pF. Gates are sized up and their inputs swapped here on the extracted parasitics, hold is repaired,
# and only the changed nets are routed again.
source flow/common.tcl
load_stage 9_eco_paths.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_setup_$corner.spef
}
write_stage_report eco_setup_before

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# LONG REGISTER OUTPUTS
# A scan flop has no size above 2, and the path ECO judges a tree from its driver's output on, so tap 8's
# phase[0] still drove 0.32 pF on run R20a (0.95 ns from its clock, then 0.33 ns of wire). A
# register on a failing path whose output net spans more than register_reach (half the perimeter of its
# pins' box) gets a buf_16 beside it.
set register_reach 300.0   ;# um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set strengthened {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max 0.0 -scenes slow] {
  set iterm [sta::sta_to_db_pin [get_property $path_end startpoint]]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {![[$inst getMaster] isSequential] || ![regexp {_[12]$} [[$inst getMaster] getName]]
      || [$net getName] in $strengthened} {
    continue
  }
  set length [net_span $net]
  if {$length > $register_reach} {
    lappend strengthened [$net getName]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name register_drive
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set buffer [$load getInst]
      }
    }
    $buffer setLocation {*}[$inst getLocation]
    puts [format "setup ECO: buf_16 beside %s, output net spans %.0f um" [$inst getName] $length]
  }
}
puts "setup ECO: [llength $strengthened] register outputs buffered"
# Buffering stops repair_timing here with RSZ-0074 (no tree from the global routes of net _007477_, whose
# driver pin lies on a gcell edge), also after a fresh global route, so only sizing and pin swaps are allowed.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.02 -repair_tns 100 -max_utilization 95
repair_timing -hold -hold_margin 0.05 -max_utilization 95

# Unchanged cells are locked while the new and resized ones are legalized around them.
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

# Nets on changed cells are routed again, with every net on a non-default rule, as in the long-net ECO.
set dirty [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set dirty [$net getName] $net
  }
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup ECO: $changed new, resized or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_setup.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_setup_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_setup_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_setup_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_setup.odb
set handle [open $build/reports/eco_setup.txt w]
puts $handle "cells changed $changed  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_setup_drc.rpt] \n] violation*]]"
close $handle
