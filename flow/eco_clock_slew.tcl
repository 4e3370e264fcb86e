# CLOCK-PIN SLEW ECO ON THE ROUTED DATABASE
# Sign-off holds the slew at every register and macro clock pin to 150 ps at typical. The legalization
# in the ECO stages can put a resized register far from the leaf buffer that the tree builder gave it,
# and the leaf net's long branch to it then has a slow edge that no larger buffer mends, since the
# branch's own resistance sets it. This stage times the typical corner alone on the extracted
# parasitics of the last ECO stage's database (flow/extract_clock_slew.tcl). Each clock sink (the clock
# pin of a register or macro) over 135 ps, 10 % under the limit, moves to the nearest leaf buffer
# (clkbuf_leaf_*) that has the same clock source and as many clock buffers from it, and fewer than 8
# loads, so that it stays within the fanout limit of 8. No cell moves: the leaf nets whose pins changed
# and the clock trunks (flow/trunks.tcl) are routed again, as in the last-violation ECO
# (flow/eco_fix.tcl). A sink over 135 ps that no leaf buffer drives, or that has no leaf to move to,
# stops the stage with an error. With no sink over 135 ps the database passes through unchanged.
source flow/common.tcl
source flow/trunks.tcl
if {$corners ne "typ"} {
  error "clock-pin slew ECO: it times the typical corner alone (FLOW_CORNERS=typ), not $corners"
}
load_stage 9_eco_skew.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_spef -corner typ $build/eco_clock_slew_typ.spef

set target 0.135
set fanout_limit 8

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock sinks: the clock pins of registers and macros, with their slew at typical in ns (the larger of
# rise and fall). The inputs of clock buffers and clock gates (sg13g2_slgcp_1) are left out, since they
# pass the clock on; sign-off's electrical check holds them to Liberty's slew limit.
proc clock_sink_slews {block} {
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getName] eq "sg13g2_slgcp_1"
          || !([$master isSequential] || [$master isBlock])} {
        continue
      }
      set name [pin_name $iterm]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "clock-pin slew ECO: the timer has no pin $name"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double $slew]} {
        error "clock-pin slew ECO: no slew at $name"
      }
      lappend slews [list $slew $name [$net getName]]
    }
  }
  if {![llength $slews]} {
    error "clock-pin slew ECO: no clock net has a sink"
  }
  return [lsort -real -decreasing -index 0 $slews]
}

proc report_slews {handle title slews count} {
  puts $handle "$title: [llength $slews] clock sinks, worst [format %.1f [expr {1000 * [lindex $slews 0 0]}]] ps"
  foreach entry [lrange $slews 0 [expr {$count - 1}]] {
    lassign $entry slew name net
    puts $handle [format "  %7.1f ps  %s  (net %s)" [expr {1000 * $slew}] $name $net]
  }
}

# The clock source of a leaf buffer and its level: the first driver above it that is no buffer (a
# clock gate, the clock switch, a port buffer's input port), as a name, and the number of buffers from
# there to the leaf, the leaf's own included.
proc clock_source {inst} {
  set level 1
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net [$net getName], level $level"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[pin_name $driver], level $level"
    }
    incr level
  }
}

# Loads of a net under the fanout limit: input pins other than antenna diodes.
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr count
    }
  }
  return $count
}

proc pin_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# The worst input of a clock buffer or clock gate, for the report.
proc worst_passing_input {block} {
  set worst {0.0 none}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master getName] eq "sg13g2_slgcp_1" || ![$master isSequential])
          && ![$master isBlock]} {
        set slew [get_property [get_pins [pin_name $iterm]] slew_max]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [pin_name $iterm]]
        }
      }
    }
  }
  return [format "worst clock buffer or clock gate input: %.1f ps at %s" [expr {1000 * [lindex $worst 0]}] [lindex $worst 1]]
}

set handle [open $build/reports/eco_clock_slew.txt w]
set slews [clock_sink_slews $block]
report_slews $handle "before, typical, extracted" $slews 20
puts $handle [worst_passing_input $block]

set over {}
foreach entry $slews {
  if {[lindex $entry 0] > $target} {
    lappend over $entry
  }
}
puts $handle "clock sinks over [expr {1000 * $target}] ps: [llength $over]"
# With nothing over the target, the database passes through unchanged and nothing is routed again.
if {![llength $over]} {
  close $handle
  file copy -force $build/9_eco_skew.odb $build/9_eco_clock_slew.odb
  puts [exec cat $build/reports/eco_clock_slew.txt]
  exit
}

# Leaf buffers by clock source.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves [clock_source $inst] $inst
  }
}

# MOVES
global_route -start_incremental
set dirty [dict create]
foreach entry $over {
  lassign $entry slew name net_name
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    error "clock-pin slew ECO: $name ([format %.1f [expr {1000 * $slew}]] ps) is not on a leaf buffer's net"
  }
  set iterm ""
  foreach candidate [$net getITerms] {
    if {[pin_name $candidate] eq $name} {
      set iterm $candidate
    }
  }
  set source [clock_source [$driver getInst]]
  lassign [pin_point $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $source] {
    set leaf_net [[$leaf findITerm X] getNet]
    if {$leaf_net eq $net || [net_loads $leaf_net] >= $fanout_limit} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock-pin slew ECO: no leaf buffer of $source has room for $name"
  }
  lassign [[$driver getInst] getLocation] old_x old_y
  set old_distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  set new_net [[$best findITerm X] getNet]
  $iterm disconnect
  $iterm connect $new_net
  dict set dirty [$net getName] $net
  dict set dirty [$new_net getName] $new_net
  set microns [$block getDbUnitsPerMicron]
  puts $handle [format "  %s (%.1f ps): from %s, %.1f um away, to %s, %.1f um away (%s; %d loads with it)" \
    $name [expr {1000 * $slew}] [[$driver getInst] getName] [expr {double($old_distance) / $microns}] \
    [$best getName] [expr {double($best_distance) / $microns}] $source [net_loads $new_net]]
}
set moved [dict size $dirty]
foreach net [clock_trunk_nets $block] {
  dict set dirty [$net getName] $net
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "clock-pin slew ECO: [llength $over] clock pins moved, [dict size $dirty] nets routed again"

# ROUTING
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_clock_slew.rpt
check_placement -verbose
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_clock_slew_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_clock_slew_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_clock_slew_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]
write_db $build/9_eco_clock_slew.odb
puts $handle "leaf nets changed $moved  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_clock_slew_drc.rpt] \n] violation*]]"
close $handle
puts [exec cat $build/reports/eco_clock_slew.txt]
