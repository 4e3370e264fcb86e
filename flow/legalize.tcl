# ECO LEGALIZATION AROUND LOCKED CELLS
# The ECO stages lock every unchanged cell and legalize the new, resized and moved ones around them. Where
# a changed cell finds no gap within the legalizer's reach, the legalizer stops with DPL-0036 (run R36a's
# first ECO stage: one resized scan flop of equalizer tap 11 among packed neighbours). The locked cells in
# a window round each changed cell that still overlaps another cell, or sits off the row grid, are then
# freed and the legalizer runs again, with the window doubled each time, three times at most. A freed cell
# that the legalizer moves counts as moved, so the stage routes its nets again. The caller unlocks every
# cell of its list afterwards, as before.

# Placed cells by row: a dict from the row index of a cell's lower edge to {xMin yMin xMax yMax inst}.
proc eco_row_buckets {block} {
  set rows [$block getRows]
  if {![llength $rows]} {
    error "ECO legalization: the block has no rows"
  }
  set height [[[lindex $rows 0] getSite] getHeight]
  set origin [lindex [[lindex $rows 0] getOrigin] 1]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend buckets [expr {([$box yMin] - $origin) / $height}] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
  return [list $origin $height $buckets]
}

# Cells whose placement status is PLACED (the ones the stage left unlocked) that overlap another placed
# cell or do not sit on a row.
proc eco_illegal_cells {block} {
  lassign [eco_row_buckets $block] origin height buckets
  set illegal {}
  dict for {row entries} $buckets {
    foreach entry $entries {
      lassign $entry x1 y1 x2 y2 inst
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {($y1 - $origin) % $height != 0} {
        lappend illegal $inst
        continue
      }
      set hit 0
      foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          lassign $other ox1 oy1 ox2 oy2 other_inst
          if {$other_inst ne $inst && $x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        lappend illegal $inst
      }
    }
  }
  return $illegal
}

# detailed_placement, with the locked cells next to the cells it cannot place freed window by window.
# window: the half width in um by which a window reaches left and right of such a cell; it reaches two
# rows up and down, or a quarter of its half width where that is more.
proc eco_legalize {block {window 10.0}} {
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_placement} message]} {
      return
    }
    if {$attempt == 3} {
      error "ECO legalization: detailed_placement failed with windows of up to [expr {$window / 2}] um freed: $message"
    }
    set illegal [eco_illegal_cells $block]
    if {![llength $illegal]} {
      error "ECO legalization: detailed_placement failed with no overlapping cell to free room round: $message"
    }
    lassign [eco_row_buckets $block] origin height buckets
    set half [expr {round($window * [$block getDbUnitsPerMicron])}]
    set reach [expr {max(2 * $height, $half / 4)}]
    set freed 0
    foreach inst $illegal {
      set box [$inst getBBox]
      set wx1 [expr {[$box xMin] - $half}]
      set wx2 [expr {[$box xMax] + $half}]
      set wy1 [expr {[$box yMin] - $reach}]
      set wy2 [expr {[$box yMax] + $reach}]
      for {set row [expr {($wy1 - $origin) / $height - 1}]} {$row <= ($wy2 - $origin) / $height} {incr row} {
        if {![dict exists $buckets $row]} {
          continue
        }
        foreach entry [dict get $buckets $row] {
          lassign $entry x1 y1 x2 y2 other
          if {[$other getPlacementStatus] eq "LOCKED" && $x1 < $wx2 && $wx1 < $x2 && $y1 < $wy2 && $wy1 < $y2} {
            $other setPlacementStatus PLACED
            incr freed
          }
        }
      }
    }
    puts "ECO legalization: detailed_placement failed ($message); [llength $illegal] cells overlap or sit off the rows, $freed locked cells within $window um of them freed"
    set window [expr {$window * 2}]
  }
}
