# LONG-NET ECO ON THE ROUTED DATABASE
# After the ECO stage, the slew and capacitance misses that are left sit on nets that cross a macro
# row through the spine or an edge channel (run R8, runs/routed_r8.rst). repair_design cannot buffer
# them, because their Steiner trees run over the macros where no buffer can stand (RSZ-0075). Each
# such net with a weak driver gets one strong buffer beside that driver, to drive the long wire.
# Setup and hold are then repaired again as in the ECO stage, and the changed nets are routed again.
source flow/common.tcl
source flow/legalize.tcl
load_stage 9_eco.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_nets_$corner.spef
}
write_stage_report eco_nets_before

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# MISSES
# The report names pins without the database's escapes, so instances are looked up by that name. Its
# capacitance limits are tightened by 5 %, because this extraction read 2 % under sign-off's on the two
# misses of run R10, which it did not list.
set_max_capacitance 0.285 [current_design]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set report [utl::redirectStringEnd]
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ ""} [$inst getName]] $inst
}
set kind ""
set misses [dict create]
foreach line [split $report \n] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    set kind $section
    continue
  }
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    continue
  }
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  if {$kind eq "" || $slash < 0 || ![dict exists $by_name $inst_name]} {
    error "long-net ECO: cannot read the miss line '$line'"
  }
  set iterm [[dict get $by_name $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "long-net ECO: no net on $pin"
  }
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  dict lappend misses [$net getName] $kind
}
puts "long-net ECO: [dict size $misses] nets with slew or capacitance misses"

proc microns {point} {
  return [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
}

# Two groups of loads by place: seeded with the two loads farthest apart, then each load to the nearer
# centroid, four times. Each load is {x y iterm}.
proc load_groups {loads} {
  set best -1
  foreach a $loads {
    foreach b $loads {
      set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$distance > $best} {
        set best $distance
        set centers [list [lrange $a 0 1] [lrange $b 0 1]]
      }
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    set groups [list {} {}]
    foreach load $loads {
      set distances [lmap center $centers {
        expr {abs([lindex $load 0] - [lindex $center 0]) + abs([lindex $load 1] - [lindex $center 1])}
      }]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $load]]
    }
    set centers [lmap group $groups center $centers {
      if {![llength $group]} {
        set center
      } else {
        set sum_x [tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 0}]]
        set sum_y [tcl::mathop::+ 0 {*}[lmap load $group {lindex $load 1}]]
        list [expr {round(double($sum_x) / [llength $group])}] [expr {round(double($sum_y) / [llength $group])}]
      }
    }]
  }
  return $groups
}

# The buffers go in inside the incremental global route, so that their new input nets get guides: put
# in before it (R9, c0e7e4a), six of them were never routed.
remove_fillers
global_route -start_incremental
set fixes {}
foreach name [dict keys $misses] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sta_net [get_nets [string map {\\ ""} $name]]
  set driver_master [[[$driver getInst] getMaster] getName]
  set load_count [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$load_count < 2 || ("capacitance" ni [dict get $misses $name] && ![regexp {buf_(8|16)$} $driver_master])} {
    # A weak driver on a long wire: a buffer beside it drives the wire.
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -location [microns [[$driver getInst] getLocation]] \
      -buffer_name eco_drive_buf
    lappend fixes "$name: buffer beside the $driver_master driver"
  } elseif {"capacitance" in [dict get $misses $name] && ![regexp {buf_(4|8|16)$} $driver_master]} {
    # A capacitance miss on a weak driver. Run R11's split put a buffer at the far loads and left an
    # inv_1 driving the wire to it (327.4 fF at sign-off), so here the loads are parted by place into
    # two groups, and each group gets a buffer beside the driver, which then drives only their inputs.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list $load_x $load_y $iterm]
      }
    }
    set location [microns [[$driver getInst] getLocation]]
    set groups [lmap group [load_groups $loads] {
      if {![llength $group]} continue
      set group
    }]
    foreach group $groups {
      set pins [lmap load $group {sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name eco_group_buf -location $location
    }
    lappend fixes "$name: [llength $loads] loads in [llength $groups] groups, each behind a buffer beside the $driver_master driver"
  } else {
    # A capacitance miss, or a strong driver that is slow: the half of the loads farthest from the
    # driver gets a buffer of its own at their centroid.
    set loads {}
    lassign [[$driver getInst] getLocation] x y
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
      }
    }
    set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set pins [lmap load $far {sta::find_pin "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign [[[lindex $load 1] getInst] getLocation] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name eco_split_buf \
      -location [microns [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]]
    lappend fixes "$name: [llength $far] of [llength $loads] loads behind a buffer (a $driver_master driver)"
  }
}
puts [join $fixes \n]

# REPAIR AND REROUTE, AS IN THE ECO STAGE
# No repair_design here: on R9's first pass it answered the fanout limit, which counts the antenna
# diodes, with buf_1 strings on nets across Row B, and they cost 2.7 ns once routed.
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 95
repair_timing -hold -hold_margin 0.05 -max_utilization 95

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalize $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The ECO stage's incremental detailed route leaves the clock nets with the double-width rule in
# pieces (run R8: 14 trunk nets lost up to half their wire and extracted open), so every net with a
# non-default rule is routed again from its guides here.
set dirty [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set dirty [$net getName] $net
  }
}
foreach name [dict keys $misses] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set dirty $name $net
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
puts "long-net ECO: $changed new, resized or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_nets.rpt

# Every signal net with two or more pins has a wire or guides, or the detailed router would leave it open.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
      && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "long-net ECO: [llength $unrouted] nets with neither wire nor guides: [lrange $unrouted 0 9]"
}
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_nets_drc.rpt -verbose 1
for {set round 0} {$round < 2 && [check_antennas -report_file $build/reports/eco_nets_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_nets_drc.rpt -verbose 1
}

# METAL2 NOTCHES
# Runs R8 to R10 each had one M2.b notch between a Via2 pad and a same-net jog, which the router's rules
# do not see (runs/drc_notch.rst). It comes after the last detailed route that writes a database.
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_nets.odb
set handle [open $build/reports/eco_nets.txt w]
puts $handle [join $fixes \n]
puts $handle "cells changed $changed  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_nets_drc.rpt] \n] violation*]]"
close $handle
