# ROW CROSSINGS
# A net whose loads lie across a macro row from its driver can only cross in the row's spine or edge
# channels. The placement estimate and repair_timing draw such a net straight over the macros, and
# repair_timing can't buffer a Steiner tree that runs over a macro (RSZ-0075); the global router then
# takes the way round, and setup dropped from -0.11 ns after the tree to -2.54 ns at global route in
# run R12. Error broadcast nets were buffered with loads on both sides of Row B on every level, so they
# crossed the row three times (runs/crossings.rst).
#
# Here each such group of loads gets a pair of repeaters in the nearest gap of the row: an exit buffer
# at the mouth on the driver's side and an entry buffer at the far mouth that drives the loads. Every
# net then lies in one band or runs straight through a gap, so that the estimate, repair and the global
# router all see the same wire. Crossings of more than one row are handled one row at a time.

# MACRO ROWS AND THEIR GAPS
# The macros are merged into rows by their y extent; each row's gaps (the spine and the edge channels)
# are the only ways between the bands above and below it.
# Each row is {bottom top gaps} in database units, from the bottom up, each gap {left right}.
proc macro_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
  }
  set merged {}
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row bottom top left right
    if {[llength $merged] && $bottom <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
      lset merged end 2 [concat [lindex $merged end 2] [list [list $left $right]]]
    } else {
      lappend merged [list $bottom $top [list [list $left $right]]]
    }
  }
  set core [$block getCoreArea]
  set row_gaps {}
  foreach row $merged {
    lassign $row bottom top macros
    set gaps {}
    set x [$core xMin]
    foreach macro [lsort -integer -index 0 $macros] {
      if {[lindex $macro 0] - $x > 1000} {
        lappend gaps [list $x [lindex $macro 0]]
      }
      set x [expr {max($x, [lindex $macro 1])}]
    }
    if {[$core xMax] - $x > 1000} {
      lappend gaps [list $x [$core xMax]]
    }
    lappend row_gaps [list $bottom $top $gaps]
  }
  return $row_gaps
}

set crossing_margin 10.0   ;# um from the row's edge to a repeater, and at least from a gap's sides
set crossing_min_gap 100.0 ;# um; narrower gaps are left to the router

# The rows that separate two bands of logic. Rows less than 20 um apart are one row, such as the two
# tap macro pairs of Row B, whose gaps are those open in both; a row along the core's edge separates nothing.
proc separating_rows {} {
  set core [[ord::get_db_block] getCoreArea]
  set edge [ord::microns_to_dbu 10]
  set close [ord::microns_to_dbu 20]
  set merged {}
  foreach row [macro_rows] {
    lassign $row bottom top gaps
    if {[llength $merged] && $bottom - [lindex $merged end 1] < $close} {
      set open {}
      foreach gap [lindex $merged end 2] {
        foreach other $gaps {
          set left [expr {max([lindex $gap 0], [lindex $other 0])}]
          set right [expr {min([lindex $gap 1], [lindex $other 1])}]
          if {$right > $left} {
            lappend open [list $left $right]
          }
        }
      }
      lset merged end [list [lindex $merged end 0] $top $open]
    } else {
      lappend merged $row
    }
  }
  set rows {}
  foreach row $merged {
    if {[lindex $row 0] > [$core yMin] + $edge && [lindex $row 1] < [$core yMax] - $edge} {
      lappend rows $row
    }
  }
  return $rows
}

# Which band a point lies in: bands are counted from the bottom, band k lying above row k-1 and below
# row k. A point inside a row's height counts to the nearer band.
proc crossing_band {y rows} {
  set band 0
  foreach row $rows {
    lassign $row bottom top
    if {$y > ($bottom + $top) / 2} {
      incr band
    }
  }
  return $band
}

proc crossing_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A net of the clock network or of the clock switch is left to the tree stage.
proc crossing_skip {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE GCLK}
        || [string match sg13g2_tie* $master] || [string match *lgcp* $master]
        || [regexp {^u_(clock_switch|core_clock_mux|ahb_clock_mux)\.} [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The gap of the row between bands that is closest to the driver and the loads' centroid, or "".
proc crossing_gap {row driver_x load_x} {
  set best ""
  foreach gap [lindex $row 2] {
    lassign $gap left right
    if {$right - $left < [ord::microns_to_dbu $::crossing_min_gap]} {
      continue
    }
    set cost 0
    foreach x [list $driver_x $load_x] {
      set cost [expr {$cost + ($x < $left ? $left - $x : ($x > $right ? $x - $right : 0))}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $gap
      set best_cost $cost
    }
  }
  return $best
}

proc crossing_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc repeat_row_crossings {report} {
  set block [ord::get_db_block]
  set rows [separating_rows]
  set margin [ord::microns_to_dbu $::crossing_margin]
  set queue {}
  foreach net [$block getNets] {
    if {![crossing_skip $net]} {
      lappend queue $net
    }
  }
  set nets 0
  set pairs 0
  array set per_row {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    lassign [crossing_xy $driver] driver_x driver_y
    set driver_band [crossing_band $driver_y $rows]
    set up {}
    set down {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [crossing_xy $iterm] x y
      set band [crossing_band $y $rows]
      if {$band > $driver_band} {
        lappend up [list $iterm $x $y]
      } elseif {$band < $driver_band} {
        lappend down [list $iterm $x $y]
      }
    }
    set treated 0
    foreach direction {up down} loads [list $up $down] {
      if {![llength $loads]} {
        continue
      }
      set row_index [expr {$direction eq "up" ? $driver_band : $driver_band - 1}]
      set row [lindex $rows $row_index]
      lassign $row bottom top
      set load_x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
      set gap [crossing_gap $row $driver_x $load_x]
      if {$gap eq ""} {
        continue
      }
      lassign $gap left right
      set inside [expr {$driver_x >= $left && $driver_x <= $right}]
      foreach load $loads {
        if {[lindex $load 1] < $left || [lindex $load 1] > $right} {
          set inside 0
        }
      }
      if {$inside} {
        continue
      }
      # The repeaters spread over the gap's width in the order of their loads across the core: clamped
      # to the gap's nearer side, those of run R14 stood in two columns, legalization moved cells up to
      # 102 um, and global routing did not converge.
      set edge [expr {min($margin, ($right - $left) / 4)}]
      set core [$block getCoreArea]
      set share [expr {double($load_x - [$core xMin]) / ([$core xMax] - [$core xMin])}]
      set x [expr {round($left + $edge + min(1.0, max(0.0, $share)) * ($right - $left - 2 * $edge))}]
      if {$direction eq "up"} {
        set exit_y [expr {$bottom - $margin}]
        set entry_y [expr {$top + $margin}]
      } else {
        set exit_y [expr {$top + $margin}]
        set entry_y [expr {$bottom - $margin}]
      }
      set first [lindex $loads 0 0]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $loads {crossing_pin [lindex $load 0]}] \
        -buffer_name row_entry
      set entry [[[$first getNet] getFirstOutput] getInst]
      $entry setLocation $x $entry_y
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [crossing_pin [$entry findITerm A]]] -buffer_name row_exit
      set exit [[[[$entry findITerm A] getNet] getFirstOutput] getInst]
      $exit setLocation $x $exit_y
      incr pairs
      incr per_row($row_index)
      set treated 1
      # Loads further on cross the next row from the entry buffer.
      lappend queue [$first getNet]
    }
    incr nets $treated
  }
  set handle [open $report w]
  puts $handle "row crossings: $nets nets, $pairs repeater pairs"
  foreach index [lsort -integer [array names per_row]] {
    lassign [lindex $rows $index] bottom top
    puts $handle [format "  row y %.1f to %.1f um: %d pairs" [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top] $per_row($index)]
  }
  close $handle
  puts [exec cat $report]
}

# TAPS ON THEIR OWN SIDE
# The placer put the cells of taps 4, 6, 8 and 10 on both sides of Row B (run R13: tap 4 from y 259 to
# 612 um), so that the paths inside a tap, from its phase register through the multiplier to its
# product adder, crossed the row up to three times. Every cell of a tap (flow/regions.tcl) that lies
# in another band than the tap's region box is mirrored across the row into the box's band, at its
# own x and twice its distance from the row, before the repeaters are placed; legalization then makes
# room. Mirrored at their own distance, they packed the strip under Row B to 85 to 100 % in run R14.
proc move_taps_home {report} {
  set rows [separating_rows]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 5]
  set moved 0
  set handle [open $report w]
  foreach tap [lsort -integer [array names ::tap_members]] {
    lassign $::tap_box($tap) x1 y1 x2 y2
    set home [crossing_band [expr {($y1 + $y2) / 2}] $rows]
    set low [expr {$home == 0 ? [$core yMin] : [lindex $rows [expr {$home - 1}] 1]}]
    set high [expr {$home >= [llength $rows] ? [$core yMax] : [lindex $rows $home 0]}]
    set count 0
    foreach inst $::tap_members($tap) {
      if {[$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      set band [crossing_band $y $rows]
      if {$band == $home} {
        continue
      }
      if {$band > $home} {
        set top [lindex $rows $home 1]
        set y [expr {max($low + $margin, $high - 2 * ($y - $top) - $margin)}]
      } else {
        set bottom [lindex $rows [expr {$home - 1}] 0]
        set y [expr {min($high - $margin, $low + 2 * ($bottom - $y) + $margin)}]
      }
      $inst setLocation $x $y
      incr count
    }
    incr moved $count
    puts $handle [format "tap %2d: band %d, %d of %d cells moved into it" $tap $home $count [llength $::tap_members($tap)]]
  }
  puts $handle "cells moved: $moved"
  close $handle
  puts [exec cat $report]
}
