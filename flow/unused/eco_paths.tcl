# CRITICAL NETS REBUILT BY BAND ON THE ROUTED DATABASE
# After the clock ECO, run R12b missed setup in func_a by 0.877 ns at slow on 210 endpoints, all but four
# of them on two kinds of path (runs/crossings.rst): the error broadcast from error_first and
# error_second into the taps' product adders, and the paths inside a tap from its phase register. The
# buffer trees on them had been built by the placement and ECO repairs from estimates that draw a net
# straight over the macros, so that one net after another crossed Row B through the spine and back:
# error_first[6] above Row B drove an inverter below it, whose tree ran 820 um west under the row and
# came up again to tap 0 above it, 2.8 ns from the clock edge to the tap.
#
# Here every buffer tree on a path within setup_margin of failing at slow whose delay is expected to
# drop by min_gain is built again by band. The paths are the paths_per_endpoint worst to each failing
# endpoint, since with one path an endpoint showed only its worst tree: on run R16 the error_first[1]
# tree (about 1.8 ns) stayed behind error_first[9]'s. Trees inside one band count too (run R16 missed
# setup by 0.60 ns on 33 endpoints behind tap 8's phase register, whose scan flop has no stronger
# size and drove 0.33 pF unbuffered). A tree is the
# net of a driver that is not a buffer and all nets behind its buffers; its buffers go, and its loads
# (the pins that are not buffer inputs) are driven again (procedures build_from and build_band):
# - a few loads near the driver stay on the driver's own net;
# - the others get a buf_16 beside the driver, when that is a register or a gate of drive 2 or less,
#   and in each band a trunk of buf_16 repeaters every trunk_step from the source, on which the loads
#   of each square of cluster_span hang directly (up to two) or through a buf_8 (up to group_loads);
# - loads across a macro row are reached through a buf_16 halfway up the row in the gap nearest to the
#   source and the loads, which is the source of their band.
# A single-input gate at the root that stands across a row from its own driver (the inverter behind
# error_first[6]) is first moved beside that driver. Hold buffers and clock nets are left alone. Only
# the new and moved cells move in legalization, and only their nets and the nets on the double rule are
# routed again.
source flow/common.tcl
source flow/legalize.tcl
source flow/crossings.tcl
load_stage 9_eco_clock.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_paths_$corner.spef
}
write_stage_report eco_paths_before

set setup_margin 0.05   ;# ns at slow
set trunk_step 600.0    ;# um between trunk repeaters
set cluster_span 60.0   ;# um, the side of the square that makes a group of loads
set group_loads 6       ;# loads on one group buffer at most
set local_loads 4       ;# groups this small near the driver hang on its own net
set local_reach 60.0    ;# um
set max_loads 200       ;# trees with more loads (resets, enables) are left alone
set max_fanout 8        ;# the Liberty fanout limit
set paths_per_endpoint 10
# Expected stage delays at slow, from the first two runs of this stage on the R12b database
# (runs/eco_paths.rst): a buf_16 beside the driver, a crossing through a gap, a trunk repeater, and a
# group's buffer. A tree is rebuilt only if its delay from root to latest load exceeds the expected one
# by min_gain: in the first run, which rebuilt every crossing tree, trees of a few nearby loads came
# out up to 0.5 ns slower.
set stage_root 0.25
set stage_crossing 0.32
set stage_trunk 0.25
set stage_group 0.30
set min_gain 0.40

set rows [separating_rows]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1]

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A buffer of a tree: a plain buffer placed by a repair, not a hold buffer, a port buffer or a clock buffer.
proc tree_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  if {![regexp {^(place|rebuffer|eco_split_buf|eco_group_buf|eco_drive_buf|wire|fanout|split|paths_)} [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  return [expr {$output ne "NULL" && [$output getSigType] ni {CLOCK POWER GROUND} && [$output getNonDefaultRule] eq "NULL"}]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The band of a point outside every row, or -1 for a point within a row's height (in a gap).
proc strict_band {y} {
  set band 0
  foreach row $::rows {
    lassign $row bottom top
    if {$y >= $bottom && $y <= $top} {
      return -1
    }
    if {$y > $top} {
      incr band
    }
  }
  return $band
}

# The latest arrival at a pin (ns), or "" for a pin without one.
proc latest_arrival {iterm} {
  set pin [crossing_pin $iterm]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The tree's delay from its root to its latest load now, and the delay that the rebuilt tree is
# expected to have from the stage delays below (ns at slow).
proc tree_gain {root loads} {
  set start [latest_arrival $root]
  if {$start eq ""} {
    return 0
  }
  lassign [iterm_xy $root] sx sy
  set root_band [crossing_band $sy $::rows]
  set old 0
  set new 0
  set drive [regexp {_([0-9]+)$} [[[$root getInst] getMaster] getName] -> strength]
  set base [expr {[[[$root getInst] getMaster] isSequential] || ($drive && $strength <= 2) ? $::stage_root : 0}]
  foreach iterm $loads {
    set arrival [latest_arrival $iterm]
    if {$arrival ne ""} {
      set old [expr {max($old, $arrival - $start)}]
    }
    lassign [iterm_xy $iterm] x y
    set crossings [expr {abs([crossing_band $y $::rows] - $root_band)}]
    set hops [expr {int(floor(abs($x - $sx) / ($::trunk_step * $::um)))}]
    set new [expr {max($new, $base + $crossings * $::stage_crossing + $hops * $::stage_trunk + $::stage_group)}]
  }
  return [list $old $new]
}

# The root driver of a net: up through tree buffers to the first driver that is not one.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![tree_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  error "path ECO: buffer chain deeper than 64 at [$net getName]"
}

# A tree's buffers and loads, and the bands its pins lie in.
proc tree_of {root} {
  set buffers {}
  set loads {}
  set crossing 0
  set queue [list [$root getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    set driver_band [strict_band [lindex [iterm_xy $driver] 1]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set band [strict_band [lindex [iterm_xy $iterm] 1]]
      if {$band >= 0 && $driver_band >= 0 && $band != $driver_band} {
        set crossing 1
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $buffers $loads $crossing]
}

# NETS ON FAILING PATHS
set roots [dict create]
set ends 0
set counted [dict create]
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint \
                    -slack_max $setup_margin -scenes slow] {
  set end [sta::get_full_name [$path_end pin]]
  if {![dict exists $counted $end]} {
    dict set counted $end 1
    incr ends
  }
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set root [tree_root $net]
    if {$root eq "NULL" || [dict exists $roots [$root getId]]} {
      continue
    }
    dict set roots [$root getId] $root
  }
}
puts "path ECO: $ends endpoints within $setup_margin ns, [dict size $roots] driver trees on their paths"

# Trees that are not too large, on no clock pin, are rebuilt where they are expected to gain min_gain.
set chosen {}
foreach root [dict values $roots] {
  lassign [tree_of $root] buffers loads crossing
  set clocked 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE GCLK}
        || [regexp {^u_(clock_switch|core_clock_mux|ahb_clock_mux)\.} [[$iterm getInst] getName]]} {
      set clocked 1
    }
  }
  if {$clocked || [llength $loads] > $max_loads} {
    continue
  }
  lassign [tree_gain $root $loads] old new
  if {$old - $new >= $min_gain} {
    lappend chosen $root
    puts [format "path ECO: tree of %s, %d loads, %s, %.3f ns now, about %.3f ns rebuilt" \
      [[$root getInst] getName] [llength $loads] [expr {$crossing ? "across a row" : "in one band"}] $old $new]
  }
}
puts "path ECO: [llength $chosen] trees are expected to gain $min_gain ns or more"
# FLOW_ECO_DRY=1 stops here: the trees that a run would rebuild are printed, and nothing is written.
if {[info exists ::env(FLOW_ECO_DRY)] && $::env(FLOW_ECO_DRY) eq "1"} {
  exit 0
}

# The incremental route starts ahead of every edit, since it routes only the nets that change after it
# starts: in run R17, 34 of the nets made here before it had started got no wire.
remove_fillers
global_route -start_incremental

# ROOT GATES ACROSS A ROW FROM THEIR DRIVER
# A single-input gate whose driver stands in another band moves beside that driver.
set pulled 0
foreach root $chosen {
  set inst [$root getInst]
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
    continue
  }
  set input_net [[lindex $inputs 0] getNet]
  if {$input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$input_net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  lassign [$inst getLocation] x y
  if {[crossing_band $dy $rows] != [crossing_band $y $rows]} {
    $inst setLocation $dx $dy
    incr pulled
  }
}
puts "path ECO: $pulled root gates moved beside their drivers"

# NEW BUFFERS
set made 0
proc new_buffer {master x y input_net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set name paths_buf_$::made
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block paths_net_$::made]
  incr ::made
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $inst
}
proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# Loads of one band driven from (sx, sy): the loads in each square of cluster_span form a group. A
# group of up to local_loads loads within local_reach of the source hangs on local_net (the driver's
# own net); every other group hangs on a trunk of buf_16 repeaters every trunk_step along the band from
# the source net, at the nearest repeater short of it, directly with up to two loads and through a
# buf_8 with more.
proc build_band {local_net source_net sx sy loads} {
  set span [expr {$::cluster_span * $::um}]
  set step [expr {$::trunk_step * $::um}]
  set buckets [dict create]
  foreach load $loads {
    dict lappend buckets [list [expr {int(floor([lindex $load 1] / $span))}] [expr {int(floor([lindex $load 2] / $span))}]] $load
  }
  set clusters {}
  foreach key [lsort [dict keys $buckets]] {
    set members [dict get $buckets $key]
    for {set i 0} {$i < [llength $members]} {incr i $::group_loads} {
      lappend clusters [lrange $members $i [expr {$i + $::group_loads - 1}]]
    }
  }
  if {[llength $loads]} {
    set ty [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double([llength $loads])}]
  } else {
    set ty $sy
  }
  set trunk(0) [list $source_net $sx $sy]
  foreach cluster $clusters {
    set count [llength $cluster]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double($count)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / double($count)}]
    if {$count <= $::local_loads && abs($cx - $sx) + abs($cy - $sy) <= $::local_reach * $::um} {
      set target $local_net
    } else {
      set direction [expr {$cx < $sx ? -1 : 1}]
      set index [expr {$direction * int(floor(abs($cx - $sx) / $step))}]
      for {set k 0} {$k != $index} {incr k $direction} {
        set next [expr {$k + $direction}]
        if {![info exists trunk($next)]} {
          set repeater [new_buffer sg13g2_buf_16 [expr {$sx + $next * $step}] $ty [lindex $trunk($k) 0]]
          set trunk($next) [list [output_net $repeater] [expr {$sx + $next * $step}] $ty]
        }
      }
      set target [lindex $trunk($index) 0]
      if {$count > 2} {
        set target [output_net [new_buffer sg13g2_buf_8 $cx $cy $target]]
      }
    }
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $target
    }
  }
}

# Loads in every band driven from (sx, sy) in band sband. Loads across a row are reached through a
# buf_16 in the row's gap nearest to the source and the loads, halfway up the row, which is the source
# of their band.
proc build_from {local_net source_net sx sy sband loads} {
  set here {}
  set above {}
  set below {}
  foreach load $loads {
    set band [crossing_band [lindex $load 2] $::rows]
    if {$band == $sband} {
      lappend here $load
    } elseif {$band > $sband} {
      lappend above $load
    } else {
      lappend below $load
    }
  }
  set margin [expr {$::crossing_margin * $::um}]
  foreach direction {1 -1} group [list $above $below] {
    if {![llength $group]} {
      continue
    }
    set row [lindex $::rows [expr {$direction > 0 ? $sband : $sband - 1}]]
    lassign $row bottom top
    set gx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set gap [crossing_gap $row $sx $gx]
    if {$gap eq ""} {
      error "path ECO: no gap of $::crossing_min_gap um in the row at [ord::dbu_to_microns $bottom] um"
    }
    lassign $gap left right
    set x [expr {min(max(($sx + $gx) / 2.0, $left + $margin), $right - $margin)}]
    set y [expr {($bottom + $top) / 2.0}]
    set crossing [new_buffer sg13g2_buf_16 $x $y $source_net]
    lappend here [list [$crossing findITerm A] $x [expr {$direction > 0 ? $bottom - $margin : $top + $margin}]]
    set net [output_net $crossing]
    build_from $net $net $x $y [expr {$sband + $direction}] $group
  }
  build_band $local_net $source_net $sx $sy $here
}

# REBUILD
set rebuilt 0
set removed 0
set touched {}
foreach root $chosen {
  lassign [tree_of $root] buffers loads crossing
  set root_net [$root getNet]
  set root_inst [$root getInst]
  set kept {}
  foreach iterm $loads {
    lappend kept [concat [list $iterm] [iterm_xy $iterm]]
    $iterm disconnect
  }
  set emptied {}
  foreach buffer $buffers {
    lappend emptied [output_net $buffer]
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach net $emptied {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lassign [iterm_xy $root] sx sy
  set source $root_net
  set drive [regexp {_([0-9]+)$} [[$root_inst getMaster] getName] -> strength]
  if {[[$root_inst getMaster] isSequential] || ($drive && $strength <= 2)} {
    set source [output_net [new_buffer sg13g2_buf_16 $sx $sy $root_net]]
  }
  build_from $root_net $source $sx $sy [crossing_band $sy $rows] $kept
  lappend touched $root_net
  incr rebuilt
}
puts "path ECO: $rebuilt trees rebuilt, $removed buffers removed, $made buffers made"

# FANOUT
# A trunk repeater takes every group near it, and run R19 left 16 of them over the fanout limit of 8
# (paths_buf_20 with 18 loads). On a net over the limit the buf_16 repeaters stay, and the fewest loads
# that bring it under the limit, the farthest from its driver, are taken in runs of max_fanout, sorted
# along x, each behind a buf_8 at its centre. A net is split again while the new buffers leave it over.
set split 0
proc limit_fanout {net} {
  for {set pass 0} {$pass < 4} {incr pass} {
    lassign [iterm_xy [$net getFirstOutput]] dx dy
    set kept {}
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[string match paths_buf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
        lappend kept $iterm
      } else {
        lassign [iterm_xy $iterm] x y
        lappend others [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
    }
    set free [expr {$::max_fanout - [llength $kept]}]
    set count [llength $others]
    if {$count <= $free} {
      return
    }
    if {$free < 1} {
      error "path ECO: [$net getName] drives [llength $kept] repeaters, over the fanout limit"
    }
    for {set moved 1} {$moved < $count && ($count - $moved) + int(ceil($moved / double($::max_fanout))) > $free} {incr moved} {}
    set far [lsort -real -index 1 [lrange [lsort -real -decreasing -index 3 $others] 0 [expr {$moved - 1}]]]
    for {set i 0} {$i < $moved} {incr i $::max_fanout} {
      set run [lrange $far $i [expr {$i + $::max_fanout - 1}]]
      set cx [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / double([llength $run])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]] / double([llength $run])}]
      set target [output_net [new_buffer sg13g2_buf_8 $cx $cy $net]]
      foreach load $run {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $target
      }
      incr ::split
    }
  }
  error "path ECO: [$net getName] is still over the fanout limit"
}
foreach net [concat $touched [lmap inst [$block getInsts] {
    expr {[string match paths_buf_* [$inst getName]] ? [output_net $inst] : [continue]}}]] {
  limit_fanout $net
}
puts "path ECO: $split buffers added for the fanout limit"

# Unchanged cells are locked while the new and moved ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalize $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new or moved cell is routed again, with every net on the double rule, as in the other ECOs.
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
foreach net $touched {
  dict set dirty [$net getName] $net
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "path ECO: $changed new or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_paths.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_paths_drc.rpt -verbose 1

# ANTENNAS
# repair_antennas stopped OpenROAD with signal 11 on this database (a first run of this stage), so each
# gate input on a net that the checker flags gets a diode beside it, as in the last-violation ECO, and
# only those nets are routed again.
set diodes 0
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_paths_antenna_$round.rpt]} {incr round} {
  set flagged {}
  foreach line [split [exec cat $build/reports/eco_paths_antenna_$round.rpt] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend flagged $name
    }
  }
  if {![llength $flagged]} {
    error "path ECO: the antenna checker reports violations but its report names no net"
  }
  remove_fillers
  global_route -start_incremental
  set rerouted {}
  foreach name [lsort -unique $flagged] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "path ECO: antenna net $name not found"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode_master paths_diode_$diodes]
      $cell setLocation {*}[$inst getLocation]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
    lappend rerouted $net
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match paths_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_paths_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_paths.odb
set handle [open $build/reports/eco_paths.txt w]
puts $handle "endpoints within $setup_margin ns at slow $ends  driver trees on their paths [dict size $roots]"
puts $handle "trees rebuilt $rebuilt  buffers removed $removed  buffers made $made  root gates moved $pulled"
puts $handle "buffers for the fanout limit $split"
puts $handle "cells new or moved $changed  nets routed again [dict size $dirty]"
puts $handle "antenna diodes $diodes"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_paths_drc.rpt] \n] violation*]]"
close $handle
puts [exec cat $build/reports/eco_paths.txt]
