# SETUP ECO AFTER THE PATH ECO
# The path ECO rebuilds buffer trees but sizes nothing, and the last timing repair ran before the
# long-net ECO had moved the error broadcast. On run R19 the worst paths after it ran through gates that
# no repair had seen on a failing path: an o21ai_1 driving five loads at a slew of 1.05 ns inside tap 8's
# product, a buf_1 and an o21ai_1 of fanout six behind error_first[1], and tap 8's phase[0] flop driving
# 0.32 pF. Gates are sized up and their inputs swapped here on the extracted parasitics, hold is repaired,
# and only the changed nets are routed again.
#
# The stage runs twice: pass 1 (eco_setup) on the path ECO's database and pass 2 (eco_setup2) on pass 1's,
# each on parasitics extracted from its own input. On run R24 pass 2 left 2 endpoints at -0.016 ns, which
# its estimates had seen as met. A third pass on pass 2's database (run R26) sized 4 gates and swapped
# pins on its estimates (+0.100 ns), and its reroute of 117 nets made the AGC's accumulator paths slower
# by 0.04 ns, to -0.049 ns, so the stage stops after pass 2. SETUP_STAGE names the stage, SETUP_INPUT its input.
source flow/common.tcl
source flow/legalize.tcl
set setup_stage $::env(SETUP_STAGE)
load_stage $::env(SETUP_INPUT) 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/${setup_stage}_$corner.spef
}
write_stage_report ${setup_stage}_before

# PORT PATHS AS SIGN-OFF TIMES THEM
# Sign-off times each corner in a session of its own, so its port budgets start from the register whose
# clock arrives nearest the mean at that corner alone. The flow loads three corners at once and takes the
# register nearest the mean at all of them. On run R24 sign-off timed the inputs of clk_a at slow from a
# register whose clock arrived at 2.281 ns and the flow from one at 2.083 ns, so dec_ready's worst path read
# -0.039 ns at sign-off and +0.159 ns here. For each clock, the offset is the late arrival at slow of the
# register nearest the slow mean less that of the flow's own reference register; a path from an input port
# is judged below as failing when its slack here is under its clock's offset.
proc port_offsets {} {
  set offsets [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set reference $::clock_arrival::chosen($key)
    set ranked {}
    set sum 0.0
    dict for {pin corners} [dict get $latencies $clock] {
      set sum [expr {$sum + [dict get $corners slow]}]
    }
    set mean [expr {$sum / [dict size [dict get $latencies $clock]]}]
    dict for {pin corners} [dict get $latencies $clock] {
      lappend ranked [list [expr {abs([dict get $corners slow] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    set late_nearest [lindex [dict get [clock_latencies $nearest] [list $clock slow]] 1]
    set late_reference [lindex [dict get [clock_latencies $reference] [list $clock slow]] 1]
    dict set offsets $clock [expr {$late_nearest - $late_reference}]
    puts [format "setup ECO: %s inputs timed from %s at %.3f ns at slow here and from %s at %.3f ns at sign-off" \
      $clock [sta::get_full_name $reference] $late_reference [sta::get_full_name $nearest] $late_nearest]
  }
  return $offsets
}
set port_offsets [port_offsets]
set slack_max [tcl::mathfunc::max 0.0 {*}[dict values $port_offsets]]

# Each cell's master, place and nets; a cell whose nets change (a load of a removed buffer) is routed again.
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

# SLOW STAGES ON FAILING PATHS
# A scan flop has no size above 2, and the path ECO judges a tree from its driver's output on, so tap 8's
# phase[0] still drove 0.32 pF on run R20a (0.95 ns from its clock, then 0.33 ns of wire). On run R20 the
# worst paths ran through gates that have no larger size in the kit either: an o21ai_1 driving one buffer
# 382 um away (1.39 ns from its input to the buffer's input, on 20 failing paths) and nand3_1 gates driving
# 430 to 520 um of wire (1.4 to 1.8 ns); a buf_4 drove five loads over 666 um (0.86 ns), and buf_1 trunks of
# fanout 7 and 8 took 0.31 ns each. After a second pass on run R21 (trial R21p) the worst stages were
# xnor2_1, o21ai_1 and nand2 gates taking 0.33 to 0.66 ns on nets of 95 to 220 um, and a buf_8 taking
# 0.66 ns over 708 um. Every driver on a failing path at slow is judged by its stage, from
# its input pin's arrival to its first load's:
# - a register of drive 1 or 2 whose output net spans more than register_reach (half the perimeter of its
#   pins' box) gets a buf_16 beside it;
# - any other gate of drive 1 or 2 whose stage takes more than stage_limit and whose output net spans more
#   than gate_reach, or has at least gate_fanout loads, gets a buf_4 beside it (3.5 fF of input load). On
#   run R24 the two register paths left at sign-off ran through an o21ai_1 of 2 loads on 55 um (0.42 ns,
#   the AGC's accumulator adder, on 28 paths into pass 2) and an xnor2_1 of 4 loads on 51 um (0.40 ns, tap
#   4's product), so the limits are 50 um and 4 loads, from 80 um and 5;
# - a buffer of drive 1, 2, 4 or 8 whose stage takes more than buffer_limit is sized to a buf_4, to a buf_8
#   from a buf_4, or to a buf_16 from a buf_8 or when its net spans more than register_reach;
# - a buffer with one load whose input and output nets together span less than short_reach and which
#   neither drives nor is driven by a port is removed, unless it was added for hold. On run R28 the input
#   buffer of dec_ready was removed, and sign-off's electrical check then failed on a port that meets
#   logic with no buffer between. On run R21 three buf_1 cells of fanout 1 on nets of a few um took 0.13 to
#   0.16 ns each on the worst path, and a buf_8 drove only another buf_8 beside it; repair_timing's own
#   buffer removal (unbuffer) removed none of them on run R22.
set register_reach 300.0   ;# um
set stage_limit 0.35       ;# ns
set gate_reach 50.0        ;# um
set gate_fanout 4
set buffer_limit 0.25      ;# ns
set short_reach 60.0       ;# um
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
proc drive_strength {master} {
  if {![regexp {_([0-9]+)$} [$master getName] -> drive]} {
    return 0
  }
  return $drive
}
# The actions are chosen on one timing state and carried out afterwards: inst name -> {action cell span stage}.
set actions [dict create]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $slack_max -scenes slow] {
  set slack [get_property $path_end slack]
  if {$slack >= 0.0} {
    set start [get_property $path_end startpoint]
    set clock [get_property $path_end startpoint_clock]
    if {![$start is_top_level_port] || $clock eq "NULL" || $clock eq ""
        || ![dict exists $port_offsets [sta::get_name $clock]] || $slack >= [dict get $port_offsets [sta::get_name $clock]]} {
      continue
    }
  }
  set points [get_property $path_end points]
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set iterm [sta::sta_to_db_pin [[lindex $points $i] pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $actions $name]} {
      continue
    }
    set master [$inst getMaster]
    set drive [drive_strength $master]
    set net [$iterm getNet]
    # The first point is the start register's output; its stage is then its output wire alone.
    set stage [expr {1e9 * ([[lindex $points [expr {$i + 1}]] arrival] - [[lindex $points [expr {max($i - 1, 0)}]] arrival])}]
    set span [net_span $net]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[$master isSequential]} {
      if {$drive <= 2 && $span > $register_reach} {
        dict set actions $name [list buffer sg13g2_buf_16 $span $stage]
      }
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set input_net [[$inst findITerm A] getNet]
      if {$loads == 1 && ![string match hold* $name] && [llength [$net getBTerms]] == 0
          && [llength [$input_net getBTerms]] == 0 && [net_span $input_net] + $span < $short_reach} {
        dict set actions $name [list remove {} $span $stage]
      } elseif {$drive <= 8 && $stage > $buffer_limit} {
        set cell [expr {$span > $register_reach || $drive == 8 ? "sg13g2_buf_16" : $drive < 4 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        dict set actions $name [list size $cell $span $stage]
      }
    } elseif {$drive >= 1 && $drive <= 2 && $stage > $stage_limit && ($span > $gate_reach || $loads >= $gate_fanout)} {
      dict set actions $name [list buffer sg13g2_buf_4 $span $stage]
    }
  }
}
# remove_buffers stops with GRT-0703 inside the incremental global route (runs R23 and a trial on R21's
# final database), so a buffer is taken out by moving its loads onto its input net, which the incremental
# global route then routes again.
proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst getFirstOutput] getNet]
  if {[llength [$output_net getBTerms]] > 0 || [llength [$input_net getBTerms]] > 0} {
    error "setup ECO: [$inst getName] buffers a port and is not removed"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
set buffered 0
set sized 0
set removed 0
dict for {name action} $actions {
  lassign $action kind cell span stage
  set inst [$block findInst $name]
  if {$kind eq "remove"} {
    bypass_buffer $inst
    incr removed
  } elseif {$kind eq "size"} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr sized
  } else {
    set iterm [$inst getFirstOutput]
    insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -buffer_name setup_drive
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set buffer [$load getInst]
      }
    }
    $buffer setLocation {*}[$inst getLocation]
    incr buffered
  }
  puts [format "setup ECO: %s %s %s, stage %.3f ns, output net spans %.0f um" $kind $cell $name $stage $span]
}
puts "setup ECO: $buffered drivers buffered, $sized buffers sized up, $removed buffers removed"
# Buffering stops repair_timing here with RSZ-0074 (no tree from the global routes of net _007477_, whose
# driver pin lies on a gcell edge), also after a fresh global route, so it is left out. Buffer removal
# (unbuffer) removed no buffer in runs R22 to R24 and stopped pass 3 of run R25 with RSZ-0074 on net
# net22651 (route found to 1 of 3 pins), so it is left out as well; the short buffers that the worst paths
# of run R21 passed through are taken out by the rule above. Only sizing and pin swaps remain. The margin
# of 0.15 ns covers what the reroute takes back: on trial R21p repair_timing ended at +0.021 ns on its
# estimates and the extracted final database read -0.118 ns, and on run R24 pass 2 repaired tap 4's
# product to its margin of 0.1 ns and the extracted final database read -0.016 ns.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.15 -repair_tns 100 -max_utilization 95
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
eco_legalize $block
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
  if {![info exists before($name)] || [lrange $before($name) 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
    set iterms [$inst getITerms]
  } else {
    # An unchanged cell whose pin moved to another net (behind a new buffer, or a removed buffer's load):
    # only that net.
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
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup ECO: $changed new, resized or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_${setup_stage}.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/${setup_stage}_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/${setup_stage}_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/${setup_stage}_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_$setup_stage.odb
set handle [open $build/reports/$setup_stage.txt w]
puts $handle "cells changed $changed  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/${setup_stage}_drc.rpt] \n] violation*]]"
close $handle
