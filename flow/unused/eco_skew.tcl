# USEFUL SKEW FOR THE LAST SETUP MISSES
# After the sizing stage a few register paths can still miss at slow. On run R32 it ended at -0.096 ns on
# five endpoints, all of them fe_load_state of the write side (prep_terminal through the live-terminal
# compare and the queue lookup, about 40 gates), and sizing had nothing left to gain there. Those registers
# are clocked 0.27 ns before the registers that launch the path, while their own outputs have more than
# 4.9 ns to spare. Each such register therefore takes its clock from one new delay cell or buffer on its leaf net, placed
# among its loads, so that it captures later. A register is moved only when every path that it launches
# keeps skew_room at slow, every path into it keeps hold_room at fast and its clock stays within the
# insertion delay of the requirements, and the stage stops with an
# error when a register with a miss cannot be moved or a miss remains on the new timing graph.
# Only the changed leaf nets, the new nets and the nets on a non-default rule are routed again.
source flow/common.tcl
source flow/legalize.tcl
load_stage 9_eco_last.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_skew_$corner.spef
}
write_stage_report eco_skew_before

set margin 0.05      ;# ns, setup slack aimed at on the timing graph
set skew_room 1.0    ;# ns, setup slack that a moved register's own paths must keep at slow
set hold_room 0.15   ;# ns, hold slack that paths into a moved register must have at fast
# The requirements hold the clock tree to 2.7 ns of insertion delay at slow in each functional mode, and
# insertion_margin is kept below that on the timing graph, whose new nets have no parasitics yet. A leaf
# group takes the delay cell (about 0.2 ns at slow) where its latest clock arrival then stays under that,
# and a buf_1 (about 0.11 ns) otherwise; a register is moved only where the buf_1 would fit.
set skew_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set least_delay 0.12       ;# ns, at slow, of the last of skew_cells
set insertion_limit 2.7    ;# ns
set insertion_margin 0.05  ;# ns
set functional_clocks {clk_a clk_b}

# Latest arrival at slow of the functional clocks at a register's clock pin.
proc clock_arrival {pin} {
  set latest 0.0
  dict for {key times} [clock_latencies $pin] {
    lassign $key clock corner
    if {$corner eq "slow" && $clock in $::functional_clocks} {
      set latest [expr {max($latest, [lindex $times 1])}]
    }
  }
  return $latest
}

# Worst slack of the paths from (-from) or to (-to) one pin.
proc pin_slack {option pin delay scene} {
  set worst 1e9
  foreach path_end [sta::find_timing_paths $option $pin -path_delay $delay -group_path_count 1 \
                      -endpoint_path_count 1 -scenes $scene] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REGISTERS TO MOVE
# Path ends are freed by the next path search, so the endpoints are listed before any register is judged.
set endpoints {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $margin -scenes slow] {
  lappend endpoints [list [[$path_end vertex] pin] [get_property $path_end slack]]
}
set moved_registers [dict create]
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set sta_inst [$pin instance]
  set inst [sta::sta_to_db_inst $sta_inst]
  set name [get_full_name $sta_inst]
  if {[dict exists $moved_registers $name]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"
      || [[$inst findITerm CLK] getNet] eq "NULL"} {
    if {$slack < 0.0} {
      error "skew ECO: endpoint [get_full_name $pin] misses setup and is not a register on a clock net"
    }
    continue
  }
  set launch [pin_slack -from [get_pins $name/CLK] max slow]
  set hold 1e9
  foreach data [get_pins -of_objects $sta_inst -filter "direction==input"] {
    if {[get_property $data lib_pin_name] ne "CLK"} {
      set hold [expr {min($hold, [pin_slack -to $data min fast])}]
    }
  }
  set arrival [clock_arrival [get_pins $name/CLK]]
  set room [expr {$launch >= $skew_room && $hold >= $hold_room && $arrival + $least_delay <= $insertion_limit - $insertion_margin}]
  puts [format "skew ECO: %s setup %.3f ns, launched paths %.3f ns, hold in %.3f ns, clock at %.3f ns%s" $name \
    $slack $launch $hold $arrival [expr {$room ? "" : ", left as it is"}]]
  if {!$room} {
    if {$slack < 0.0} {
      error "skew ECO: register $name misses setup and has no room for a later clock"
    }
    continue
  }
  dict set moved_registers $name [list [[[$inst findITerm CLK] getNet] getName] [$inst getName] $sta_inst]
}
if {[dict size $moved_registers] == 0} {
  puts "skew ECO: no register to move"
}

# NEW LEAF BUFFERS
# Every register with a miss on one leaf net shares one buffer, placed at the centre of those registers.
# The incremental global route starts before the first edit, so that it sees every new and changed net.
remove_fillers
global_route -start_incremental
set leaves [dict create]
dict for {name register} $moved_registers {
  dict lappend leaves [lindex $register 0] $name
}
set dirty [dict create]
set buffers {}
dict for {leaf names} $leaves {
  set x 0
  set y 0
  foreach name $names {
    lassign [[$block findInst [lindex [dict get $moved_registers $name] 1]] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $names]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $names]}]]
  set pins [lmap name $names {get_pins $name/CLK}]
  set buffer [get_full_name [insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $pins -net $leaf \
                               -buffer_name eco_skew -location [list $x $y]]]
  set buffer_inst [$block findInst $buffer]
  if {$buffer_inst eq "NULL"} {
    error "skew ECO: the new buffer $buffer on $leaf is not in the database"
  }
  lappend buffers $buffer
  foreach iterm [$buffer_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setSigType CLOCK
      dict set dirty [$net getName] $net
    }
  }
  foreach cell $skew_cells {
    if {[[$buffer_inst getMaster] getName] ne $cell} {
      replace_cell [get_cells $buffer] $cell
    }
    # A path search brings the timing graph up to date before the arrivals are read from it.
    pin_slack -to [lindex $pins 0] max slow
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [clock_arrival $pin])}]
    }
    if {$latest <= $insertion_limit - $insertion_margin} {
      break
    }
  }
  if {$latest > $insertion_limit - $insertion_margin} {
    error "skew ECO: clock at $latest ns behind $buffer on $leaf even with [lindex $skew_cells end]"
  }
  puts [format "skew ECO: %s (%s) on %s at (%.1f, %.1f) um for %d registers, clock at %.3f ns" $buffer \
    [[$buffer_inst getMaster] getName] $leaf $x $y [llength $names] $latest]
}

# The new timing graph still has every new net without parasitics, so the margin is judged again on the
# extracted database of the next stage; here the stage only stops on a miss that the move did not mend.
foreach name [dict keys $moved_registers] {
  set setup [pin_slack -to [get_pins $name/D] max slow]
  set hold 1e9
  foreach data [get_pins -of_objects [lindex [dict get $moved_registers $name] 2] -filter "direction==input"] {
    if {[get_property $data lib_pin_name] ne "CLK"} {
      set hold [expr {min($hold, [pin_slack -to $data min fast])}]
    }
  }
  set arrival [clock_arrival [get_pins $name/CLK]]
  puts [format "skew ECO: %s now setup %.3f ns at slow, hold in %.3f ns at fast, clock at %.3f ns" $name $setup \
    $hold $arrival]
  if {$setup < 0.0 || $hold < 0.05 || $arrival > $insertion_limit - $insertion_margin} {
    error "skew ECO: register $name misses after its clock buffer (setup $setup, hold $hold, clock at $arrival)"
  }
}

# Unchanged cells are locked while the new buffers are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalize $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "skew ECO: legalization moved the old cell $name"
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set dirty [$net getName] $net
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "skew ECO: [llength $buffers] leaf buffers, [dict size $moved_registers] registers, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_skew.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_skew_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_skew_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_skew_drc.rpt -verbose 1
}
# Every net that this stage routed again must have its wire.
foreach net [dict values $dirty] {
  if {[$net getWire] eq "NULL"} {
    error "skew ECO: net [$net getName] has no wire after detailed routing"
  }
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_skew.odb
set handle [open $build/reports/eco_skew.txt w]
puts $handle "leaf buffers [llength $buffers]  registers [dict size $moved_registers]  nets routed again [dict size $dirty]"
dict for {name register} $moved_registers {
  puts $handle "register $name from [lindex $register 0]"
}
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_skew_drc.rpt] \n] violation*]]"
close $handle
puts [exec cat $build/reports/eco_skew.txt]
