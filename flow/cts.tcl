source flow/common.tcl
load_stage 6_place.odb
set block [ord::get_db_block]

# Non-leaf clock nets are routed on Metal4 and Metal5 with the double rule, so the tree is built and
# timed with those layers' resistance rather than the platform's clock average, which is four times higher.
set_wire_rc -clock -layers {Metal4 Metal5}

# ROOTS AT THE SINK CENTROIDS
# The clock switch, each test mux and the clock gates move to the middle of their tree's sinks, so that
# every branch starts at the top of its tree and the gates add one level rather than a whole subtree.
foreach tree {core ahb} {
  set sum_x($tree) 0.0
  set sum_y($tree) 0.0
  set sinks($tree) 0
}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm D] eq "NULL"} {
    set clock [$inst findITerm A_CLK]
  }
  if {$clock eq "NULL"} {
    continue
  }
  set tree [clock_tree_of $clock]
  if {$tree ne "none"} {
    set box [$inst getBBox]
    set sum_x($tree) [expr {$sum_x($tree) + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y($tree) [expr {$sum_y($tree) + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks($tree)
  }
}
foreach tree {core ahb} {
  set root($tree) [list [expr {round($sum_x($tree) / $sinks($tree))}] [expr {round($sum_y($tree) / $sinks($tree))}]]
}
set gates {}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    set tree [clock_tree_of [$inst findITerm CLK]]
  } elseif {[string match u_clock_switch.* [$inst getName]] || [string match u_core_clock_mux.* [$inst getName]]} {
    set tree core
  } elseif {[string match u_ahb_clock_mux.* [$inst getName]]} {
    set tree ahb
  } else {
    continue
  }
  $inst setLocation {*}$root($tree)
  lappend held $inst
}
# The clock-switch flops run on the falling edges, through inverters that synthesis put on their clock
# pins, and their request logic feeds the gates. Those cells follow the switch to the root, so that
# neither the inverted clocks nor the enables cross the block (run R1: 1.3 ns through one inverter).
foreach inst $held {
  if {![string match u_clock_switch.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  foreach pin {CLK D} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    if {$cell in $held || [$cell findITerm CLK] ne "NULL" || [$cell findITerm GATE] ne "NULL"} {
      continue
    }
    $cell setLocation {*}$root(core)
    lappend held $cell
  }
}
detailed_placement

# CLOCK PORT BUFFERS
# A strong buffer at each clock pin drives the long wire to its tree. clk_a and clk_b reach only the
# clock switch at the root, 760 um from their pins, and a buf_16 drives that wire on the double rule
# without a tree: the tree builder put two buf_16 levels at the root there, 0.35 ns of the core tree's
# insertion in run R10. hclk and scan_clk, which reach two roots, keep their small trees.
set port_nets {}
set switch_nets {}
foreach port {clk_a clk_b hclk scan_clk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set cell [expr {$port in {clk_a clk_b} ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  insert_buffer -buffer_cell $cell -net $port -buffer_name ${port}_input
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  $buffer setLocation $x $y
  lappend held $buffer
  set net [[$buffer findITerm X] getNet]
  if {$port in {clk_a clk_b}} {
    $net setSigType CLOCK
    lappend switch_nets [$net getName]
  } else {
    lappend port_nets [$net getName]
  }
}

# SRAM CLOCKS
# The tree builder gives macros a shallow tree of their own, which clocked the SRAMs about 0.9 ns before
# the flops. Their clock pins are taken off here and joined to leaf buffers once the tree is built.
set srams {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm A_CLK]
  if {$clock ne "NULL" && [clock_tree_of $clock] eq "core"} {
    lappend srams $inst
    $clock disconnect
  }
}

# FREE BRANCHES
# A strong buffer beside each test mux takes every sink that no clock gate drives. It is a size that the
# tree builder does not use, because the builder skips a net that one of its own buffers drives.
set clock_nets {}
foreach {tree mux} {core u_core_clock_mux.u_mux ahb u_ahb_clock_mux.u_mux} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]]] {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_slgcp_1"} {
      lappend loads $pin
    }
  }
  # The core tree's free branch drives the band roots below over the spine, so its buffer is a buf_16
  # (a buf_8 took 0.32 ns into 240 fF in run R13); the tree builder starts at the band roots.
  insert_buffer -buffer_cell [expr {$tree eq "core" ? "sg13g2_buf_16" : "sg13g2_buf_8"}] -load_pins $loads -buffer_name ${tree}_clock_free
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  [[$net getFirstOutput] getInst] setLocation {*}$root($tree)
  lappend held [[$net getFirstOutput] getInst]
  lappend clock_nets [$net getName]
}
# Each clock gate drives one strong buffer beside it, and its branch is built from that buffer.
foreach gate $gates {
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[[$gate findITerm GCLK] getNet] getName] -buffer_name gate_drive
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setLocation {*}[$gate getLocation]
  lappend held $buffer
  lappend clock_nets [[[$buffer findITerm X] getNet] getName]
}

# ONE BRANCH PER BAND
# The tree builder clusters sinks by distance alone, so its branches crossed Row B through the spine
# and back (run R12a: 0.6 ns on one branch net, skew 0.904 ns). Each core-tree net whose sinks lie in
# more than one band between macro rows gets a buf_8 per band, in the spine at the band's height
# nearest the root, and the tree builder builds each band's tree from it, so that only these nets,
# the trunk, run through the spine. The tree builder would take a buffer of its own list as part of
# the tree above and build nothing below it.
source flow/crossings.tcl
set rows [separating_rows]
set spine {}
foreach gap [lindex $rows 0 2] {
  if {$spine eq "" || [lindex $gap 1] - [lindex $gap 0] > [lindex $spine 1] - [lindex $spine 0]} {
    set spine $gap
  }
}
set spine_x [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]
set band_nets {}
set band_roots {}
set band_groups {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {[clock_tree_of [[[$net getFirstOutput] getInst] findITerm A]] ne "core"} {
    lappend band_nets $name
    continue
  }
  set by_band [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_band [crossing_band [lindex [crossing_xy $iterm] 1] $rows] $iterm
    }
  }
  if {[dict size $by_band] < 2} {
    lappend band_nets $name
    continue
  }
  set group {}
  dict for {band iterms} $by_band {
    set low [expr {$band == 0 ? [[$block getCoreArea] yMin] : [lindex $rows [expr {$band - 1}] 1]}]
    set high [expr {$band >= [llength $rows] ? [[$block getCoreArea] yMax] : [lindex $rows $band 0]}]
    set margin [ord::microns_to_dbu 20]
    set y [expr {min(max([lindex $root(core) 1], $low + $margin), $high - $margin)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $iterms {crossing_pin $iterm}] -buffer_name band_root
    set band_net [[lindex $iterms 0] getNet]
    $band_net setSigType CLOCK
    set buffer [[$band_net getFirstOutput] getInst]
    $buffer setLocation $spine_x $y
    lappend held $buffer
    lappend band_nets [$band_net getName]
    lappend band_roots $buffer
    lappend group $buffer
  }
  lappend band_groups $group
}
puts "clock nets split by band: [llength $band_roots] band roots"
set clock_nets [concat $band_nets $port_nets]
detailed_placement

# CLOCK TREE
# The tree builder moves a clock gate to the middle of its sinks unless the gate is fixed, so the cells
# placed above are held while it runs.
foreach inst $held {
  $inst setPlacementStatus FIRM
}
# Leaf clusters hold 7 sinks, under the Liberty fanout limit of 8 with room for the SRAM clock pins that
# join the nearest leaf below (with one branch per band, every leaf of 8 was full in the trial of R13).
clock_tree_synthesis -clk_nets [join $clock_nets] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -apply_ndr none -repair_clock_nets
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# FANOUT AT THE BRANCH ROOTS
# On small gated branches the tree builder lets its first buffer drive 16 or 32 leaf buffers, over the
# Liberty fanout limit of 8 (run R1). Such a net's loads are halved along their longer spread until
# each group has at most 8, and each group gets a strong buffer at its centroid.
proc split_groups {pins} {
  if {[llength $pins] <= 8} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $pins] <= 8} {
    continue
  }
  incr split_nets
  foreach group [split_groups $pins] {
    set loads [lmap pin $group {sta::find_pin "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]"}]
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap pin $group {lindex $pin 1}] +]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap pin $group {lindex $pin 2}] +]]] / [llength $group])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -buffer_name clock_split
    set new_net [[lindex $group 0 0] getNet]
    $new_net setSigType CLOCK
    [[$new_net getFirstOutput] getInst] setLocation $x $y
  }
}
puts "clock nets split under the fanout limit: $split_nets"

# BRANCHES ACROSS A MACRO ROW
# The tree builder legalizes a branch buffer whose point falls on a macro into the nearest free row,
# which can lie across the macro row from the loads it drives (run R10: 37 nets, 6 or 7 of 7 loads
# across Row B on most, and the 388.7 ps clock-pin slew behind one). Such a buffer moves to the
# centroid of its loads on the far side, so that its parent's net crosses the row instead.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc across_row {x y1 y2} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && [$box yMin] > min($y1, $y2) && [$box yMax] < max($y1, $y2)} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $buffer in $held} {
    continue
  }
  lassign [$buffer getLocation] x y
  set loads 0
  set across {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {[across_row $x $y $load_y] && [across_row $load_x $y $load_y]} {
      lappend across [list $load_x $load_y]
    }
  }
  if {2 * [llength $across] <= $loads} {
    continue
  }
  set total_x 0
  set total_y 0
  foreach point $across {
    incr total_x [lindex $point 0]
    incr total_y [lindex $point 1]
  }
  $buffer setLocation [expr {$total_x / [llength $across]}] [expr {$total_y / [llength $across]}]
  incr moved
}
puts "clock buffers moved across a macro row to their loads: $moved"
detailed_placement

# Each SRAM clock pin joins the nearest leaf buffer of the free branch that has room under the fanout limit of 8.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm A]
  set gated 0
  while {$iterm ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match u_core_clock_mux.* [[$driver getInst] getName]]} {
      break
    }
    if {[[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gated 1
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm CLK]
    }
  }
  if {!$gated && $driver ne "NULL" && [llength [[[$inst findITerm X] getNet] getITerms]] < 9} {
    lappend leaves $inst
  }
}
foreach sram $srams {
  set pin [[$sram findITerm A_CLK] getBBox]
  set best ""
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {[llength [[[$leaf findITerm X] getNet] getITerms]] < 9 && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer with room for [$sram getName]"
  }
  [$sram findITerm A_CLK] connect [[$best findITerm X] getNet]
  puts [format "%s clocked from %s, %.0f um away" [$sram getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# BRANCH BALANCE
# A gated branch is smaller than its tree's free branch and comes out earlier. Buffers go between the
# gate and its drive buffer, each worth about 0.13 ns at the slow corner, to bring the branch's mean
# latency to the free branch's.
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        # The tree builder's dummy loads are buffers with nothing on their output.
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {$master ne "sg13g2_slgcp_1"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_latency {net clock} {
  set total 0.0
  set count 0
  foreach name [branch_sinks $net] {
    set latencies [clock_latencies [sta::find_pin $name]]
    if {[dict exists $latencies [list $clock slow]]} {
      set total [expr {$total + [lindex [dict get $latencies [list $clock slow]] 1]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set stage_delay 0.13
set balance {}
# Band roots of one net first: buffers ahead of the earlier bands bring their mean latency to the latest one's.
foreach group $band_groups {
  set means {}
  foreach buffer $group {
    lappend means [mean_latency [[$buffer findITerm X] getNet] clk_a]
  }
  set latest [tcl::mathfunc::max {*}$means]
  foreach buffer $group mean $means {
    set count [expr {max(0, round(($latest - $mean) / $stage_delay))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [crossing_pin [$buffer findITerm A]]] -buffer_name band_delay
      [[[[$buffer findITerm A] getNet] getFirstOutput] getInst] setLocation {*}[$buffer getLocation]
    }
    lappend balance [list core clk_a $buffer $mean $count]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {tree mux clock} {core u_core_clock_mux.u_mux clk_a ahb u_ahb_clock_mux.u_mux hclk} {
  set free($tree) [mean_latency [[[$block findInst $mux] findITerm X] getNet] $clock]
  foreach gate $gates {
    if {[clock_tree_of [$gate findITerm CLK]] ne $tree} {
      continue
    }
    set output [$gate findITerm GCLK]
    set before [mean_latency [$output getNet] $clock]
    set count [expr {max(0, round(($free($tree) - $before) / $stage_delay))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$output getNet] getName] -buffer_name gate_delay
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          [$iterm getInst] setLocation {*}[$gate getLocation]
        }
      }
    }
    lappend balance [list $tree $clock $gate $before $count]
  }
}
detailed_placement

estimate_parasitics -placement
sta::worst_slack_cmd max
set handle [open $build/reports/cts_balance.txt w]
foreach tree {core ahb} {
  puts $handle [format "%s free branch %.3f ns" $tree $free($tree)]
}
foreach item $balance {
  lassign $item tree clock gate before count
  set output [expr {[$gate findITerm GCLK] ne "NULL" ? [$gate findITerm GCLK] : [$gate findITerm X]}]
  puts $handle [format "%-4s %-70s %.3f -> %.3f ns, %d buffers" $tree [$gate getName] $before \
    [mean_latency [$output getNet] $clock] $count]
}
close $handle

# Root nets, the trunk levels that feed 256 sinks or more and drive only clock buffers, get double width
# and spacing. On every lower level the global router gave the rule up net by net to relieve congestion,
# restarting its iterations each time.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunks 0
foreach name $switch_nets {
  assign_ndr -ndr clock_trunk -net $name
  incr trunks
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
  if {[llength $loads] && [llength [lsearch -all -not $loads sg13g2_buf_*]] == 0 && [llength [branch_sinks $net]] >= 256} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock trunk nets with the double rule: $trunks"

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement
report_clock_skew -setup
report_clock_latency -clocks {clk_a hclk}

repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_utilization 90
remove_buffer_chains
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -max_utilization 90
detailed_placement
check_placement -verbose
global_connect

write_db $build/7_cts.odb
estimate_parasitics -placement
write_stage_report cts
