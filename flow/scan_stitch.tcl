set block [ord::get_db_block]
set core_chains 7

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return {0 0}
}

# Order flops along a serpentine of horizontal strips, west to east and back, so that a chain starts
# and ends at the west edge. The strip height is about sqrt(3 A / N), which keeps the chain shortest.
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lappend points [concat [center $inst] [list $inst]]
  }
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set bottom [lindex $ys 0]
  set height [expr {max(1.0, [lindex $ys end] - $bottom)}]
  set core [[ord::get_db_block] getCoreArea]
  set width [expr {[$core dx] / 1000.0}]
  set pitch [expr {sqrt(3.0 * $width * $height / max(1, [llength $flops]))}]
  set strips [expr {max(2, 2 * round($height / (2.0 * $pitch)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set low [expr {$bottom + $strip * $height / $strips}]
    set high [expr {$bottom + ($strip + 1) * $height / $strips}]
    set members {}
    foreach point $points {
      set y [lindex $point 1]
      if {($y >= $low && $y < $high) || ($strip == $strips - 1 && $y >= $high)} {
        lappend members $point
      }
    }
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real -index 0 $direction $members] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

# Split a group of flops into equal bands by height.
proc bands {flops count} {
  set sorted [lsort -real -index 0 [lmap inst $flops {list [lindex [center $inst] 1] $inst}]]
  set result {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $sorted $first $last] {lindex $item 1}]
  }
  return $result
}

# Split a list of counts into n parts as equal as possible, returning the longest and shortest part.
proc part_lengths {counts parts} {
  set lengths {}
  foreach count $counts part $parts {
    lappend lengths [expr {$count / $part}] [expr {($count + $part - 1) / $part}]
  }
  return [list [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::min {*}$lengths]]
}

# Every way to share n chains among k groups, one chain at least for each.
proc compositions {total groups} {
  if {$groups == 1} {
    return [list [list $total]]
  }
  set result {}
  for {set first 1} {$first <= $total - $groups + 1} {incr first} {
    foreach rest [compositions [expr {$total - $first}] [expr {$groups - 1}]] {
      lappend result [concat $first $rest]
    }
  }
  return $result
}

# Every way to join neighbouring regions into groups.
proc groupings {regions} {
  if {[llength $regions] <= 1} {
    return [list [list $regions]]
  }
  set result {}
  foreach rest [groupings [lrange $regions 1 end]] {
    lappend result [concat [list [list [lindex $regions 0]]] $rest]
    set joined [concat [lindex $regions 0] [lindex $rest 0]]
    lappend result [concat [list $joined] [lrange $rest 1 end]]
  }
  return $result
}

# FLOPS BY TREE
set flops(core) {}
set flops(ahb) {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set tree [clock_tree_of [$inst findITerm CLK]]
    if {$tree eq "none"} {
      error "scan flop [$inst getName] is on neither test tree"
    }
    lappend flops($tree) $inst
  }
}

# REGIONS BETWEEN MACRO ROWS
# Macro rows are the merged height ranges of the macros, and chains stay inside the bands of logic
# between them unless balance needs one to cross.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
set merged {}
foreach row [lsort -real -index 0 $rows] {
  if {[llength $merged] && [lindex $row 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $row 1])}]
  } else {
    lappend merged $row
  }
}
set edges {}
foreach row $merged {
  lappend edges [expr {([lindex $row 0] + [lindex $row 1]) / 2.0}]
}
foreach inst $flops(core) {
  set y [lindex [center $inst] 1]
  set region 0
  foreach edge $edges {
    if {$y > $edge} {
      incr region
    }
  }
  lappend members($region) $inst
}
set regions [lsort -integer [array names members]]

# CHAINS PER REGION
# Prefer core chains within 10 % of each other, then the fewest chains across a macro row, then the best balance.
set candidates {}
foreach grouping [groupings $regions] {
  if {[llength $grouping] > $core_chains} {
    continue
  }
  set counts [lmap group $grouping {tcl::mathop::+ {*}[lmap region $group {llength $members($region)}]}]
  set joins [expr {[llength $regions] - [llength $grouping]}]
  foreach parts [compositions $core_chains [llength $grouping]] {
    lassign [part_lengths $counts $parts] longest shortest
    set imbalance [expr {double($longest - $shortest) / max(1, $shortest)}]
    lappend candidates [list [expr {$imbalance > 0.10}] $joins $imbalance $grouping $parts]
  }
}
set candidates [lsort -real -index 2 $candidates]
set candidates [lsort -integer -index 1 $candidates]
set candidates [lsort -integer -index 0 $candidates]
lassign [lindex $candidates 0] over joins imbalance grouping parts

set chains {}
foreach group $grouping part $parts {
  set group_flops {}
  foreach region $group {
    set group_flops [concat $group_flops $members($region)]
  }
  foreach band [bands $group_flops $part] {
    lappend chains [list core $group [serpentine $band]]
  }
}
lappend chains [list ahb - [serpentine $flops(ahb)]]

# PORTS
# Each chain takes the scan_in and scan_out pair, and the direction, that gives the shortest joins.
set count [llength $chains]
set pin_in {}
set pin_out {}
for {set index 0} {$index < $count} {incr index} {
  lappend pin_in [port_location "scan_in\[$index\]"]
  lappend pin_out [port_location "scan_out\[$index\]"]
}
for {set chain 0} {$chain < $count} {incr chain} {
  set order [lindex $chains $chain 2]
  set first [center [lindex $order 0]]
  set last [center [lindex $order end]]
  for {set pair 0} {$pair < $count} {incr pair} {
    set forward [expr {[distance [lindex $pin_in $pair] $first] + [distance $last [lindex $pin_out $pair]]}]
    set backward [expr {[distance [lindex $pin_in $pair] $last] + [distance $first [lindex $pin_out $pair]]}]
    set cost($chain,$pair) [expr {min($forward, $backward)}]
    set reverse($chain,$pair) [expr {$backward < $forward}]
  }
}
set pairs {}
set taken {}
foreach item [lsort -real -index 0 [concat {*}[lmap key [array names cost] {list [list $cost($key) {*}[split $key ,]]}]]] {
  lassign $item length chain pair
  if {[dict exists $pairs $chain] || $pair in $taken} {
    continue
  }
  dict set pairs $chain $pair
  lappend taken $pair
}

# STITCHING
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode [[$block findBTerm test_mode] getNet]
set handle [open $build/reports/scan_chains.txt w]
puts $handle [format "%-5s %-4s %-8s %6s %9s  %s" chain tree regions flops length_um "first / last"]
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [lindex $chains $chain] tree group order
  set pair [dict get $pairs $chain]
  if {$reverse($chain,$pair)} {
    set order [lreverse $order]
  }

  # No chain may end on a synchronizer's first stage.
  set position [expr {[llength $order] - 1}]
  while {[string match *meta* [[lindex $order $position] getName]] && $position > 0} {
    incr position -1
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  set scan_in [$block findBTerm "scan_in\[$pair\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$pair\]"]
    $scan_in connect $net
  }
  set length [distance [port_location "scan_in\[$pair\]"] [center [lindex $order 0]]]
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set length [expr {$length + [distance [center $previous] [center $inst]]}]
    }
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $output connect $net
    }
    set previous $inst
  }

  # The RTL ANDs each scan output with test_mode, so the port holds low in functional modes. The new gate
  # has no brackets in its name, which a parasitics reader takes for a bus index.
  set scan_out [$block findBTerm "scan_out\[$pair\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? [$input getNet] : "NULL"}}]
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {$input eq "NULL" || [llength [$input getITerms]] != 1 || [llength [$input getBTerms]]} {
          continue
        }
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$pair"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  set core [$block getCoreArea]
  lassign [port_location "scan_out\[$pair\]"] x y
  set x [expr {min(max(round($x * 1000), [$core xMin]), [$core xMax] - [$and_master getWidth])}]
  set y [expr {min(max(round($y * 1000), [$core yMin]), [$core yMax] - [$and_master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set length [expr {$length + [distance [center [lindex $order end]] [port_location "scan_out\[$pair\]"]]}]

  lappend lengths [llength $order]
  puts $handle [format "%-5d %-4s %-8s %6d %9.0f  %s / %s" $pair $tree [join $group +] [llength $order] $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $handle [format "balance %.1f %% (longest %d, shortest %d)" [expr {100.0 * ($longest - $shortest) / $shortest}] $longest $shortest]
close $handle
puts [exec cat $build/reports/scan_chains.txt]
