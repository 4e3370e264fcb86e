# Sizing moves for the last setup misses, each tried on the timing graph and kept only if it gains.
# For every gate on a path under the margin at slow, two moves are tried: one or two sizes up for the gate,
# and one or two sizes down for a load of drive 8 or more that the gate drives, when that load itself drives
# at most max_relief_loads pins within max_relief_span. The second is the one repair_timing does not make: on run R30 a nor2_2 on the worst
# interpolator path drove an inv_16 of 3 loads with 26 fF, 0.35 ns for the nor2_2 alone. A move is kept
# when the sum of the shortfalls below the margin over the paths it touches falls by at least min_gain, with
# the worst hold slack at fast kept above hold_floor.
set max_relief_loads 4
set max_relief_span 100.0   ;# um
set min_gain 0.001          ;# ns
set hold_floor 0.05         ;# ns

proc cell_family {name} {
  if {[regexp {^(.*)_([0-9]+)$} $name -> family drive]} {
    return [list $family $drive]
  }
  return [list $name 0]
}
# family -> sorted list of {drive master} of usable cells
proc cell_sizes {} {
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![string match sg13g2_* $name] || [$master isSequential]} {
        continue
      }
      set skip 0
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      lassign [cell_family $name] family drive
      if {$drive > 0} {
        dict lappend sizes $family [list $drive $master]
      }
    }
  }
  dict for {family list} $sizes {
    dict set sizes $family [lsort -integer -index 0 $list]
  }
  return $sizes
}
proc next_size {sizes master step} {
  lassign [cell_family [$master getName]] family drive
  if {![dict exists $sizes $family]} {
    return ""
  }
  set list [dict get $sizes $family]
  set index [lsearch -integer -index 0 $list $drive]
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $list]} {
    return ""
  }
  return [lindex $list $index 1]
}
proc shortfall {margin} {
  set sum 0.0
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $margin -scenes slow] {
    set sum [expr {$sum + $margin - [get_property $path_end slack]}]
  }
  return $sum
}
proc fast_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}
proc last_sizing {margin} {
  set sizes [cell_sizes]
  set block [ord::get_db_block]
  set candidates {}
  set seen [dict create]
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $margin -scenes slow] {
    foreach point [get_property $path_end points] {
      set iterm [sta::sta_to_db_pin [$point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend candidates [list up $inst]
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {![$load isInputSignal] || [[$other getMaster] isSequential]} {
          continue
        }
        lassign [cell_family [[$other getMaster] getName]] family drive
        set out [$other getFirstOutput]
        if {$drive >= 8 && $out ne "NULL" && [$out getNet] ne "NULL"} {
          set net [$out getNet]
          lappend candidates [list down $other [expr {[llength [$net getITerms]] - 1}] [net_span $net]]
        }
      }
    }
  }
  set kept {}
  set current [shortfall $margin]
  puts [format "last setup ECO: %d candidate moves, shortfall %.3f ns below %.2f ns" [llength $candidates] $current $margin]
  foreach candidate $candidates {
    lassign $candidate kind inst loads span
    if {$kind eq "down" && ($loads > $::max_relief_loads || $span > $::max_relief_span)} {
      continue
    }
    set old [$inst getMaster]
    set best ""
    set best_shortfall $current
    for {set step 1} {$step <= 2} {incr step} {
      set new [next_size $sizes $old [expr {$kind eq "up" ? $step : -$step}]]
      if {$new eq ""} {
        break
      }
      $inst swapMaster $new
      set trial [shortfall $margin]
      if {$trial < $best_shortfall - $::min_gain && [fast_hold] >= $::hold_floor} {
        set best $new
        set best_shortfall $trial
      }
      $inst swapMaster $old
    }
    if {$best ne ""} {
      $inst swapMaster $best
      puts [format "last setup ECO: %s %s %s to %s, shortfall %.3f to %.3f ns" $kind [$inst getName] \
        [$old getName] [$best getName] $current $best_shortfall]
      set current $best_shortfall
      lappend kept [$inst getName]
    }
  }
  puts [format "last setup ECO: %d moves kept, shortfall %.3f ns, worst slack at slow %.3f ns" [llength $kept] $current \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  return $kept
}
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
