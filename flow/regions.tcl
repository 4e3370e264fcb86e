# TAP CELLS
# Each equalizer tap cell k belongs over its half of tap macro T(k/2), on the macro's pin side: taps 0
# to 3 in E2 over T0 and T1, taps 4 to 7 in the upper strip of E1 under T2 and T3, taps 8 to 11 in the
# lower strip over T4 and T5. This file finds each tap's cells and its box, and reports where the
# placer put them (reports/tap_spread.txt).
#
# Synthesis flattens the design, so only registers keep the tap's name. A tap's cells are its named
# registers and every combinational cell whose output reaches the D pins of that tap's registers and of
# no other tap's, found backwards through combinational cells up to the next register, macro or port,
# plus the buffers that timing-driven placement put between them.
#
# Holding the taps in their boxes or strips did not serve (runs/tap_regions.rst): the placer's own
# regions diverged or did not finish, packed taps lost 1.6 ns inside themselves, and taps pulled into
# their strips (commit ace0adb) sent more nets across Row B than its spine carries, so that global
# routing did not converge.

set region_halo 10.0       ;# um in front of the pins, the macro's pin halo, left out of the region
set region_depth_e2 180.0  ;# um of E2 taken by the regions over T0 and T1; E1 is split between its two strips
set region_gap 5.0         ;# um kept free on each side of the macro's middle, for clock and repair buffers
set region_spine 80.0      ;# um by which the halves next to the spine reach into it

proc tap_of_name {name} {
  if {[regexp {u_equalizer\.tap\\?\[(\d+)\\?\]\.u_tap\.} $name -> tap]} {
    return $tap
  }
  return ""
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}

proc find_tap_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Registers by tap, and the tap macros by index.
  array set seeds {}
  array set macro {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set tap [tap_of_name $name]
    if {$tap ne "" && [$inst findITerm CLK] ne "NULL"} {
      lappend seeds($tap) $inst
    } elseif {[[$inst getMaster] isBlock] && [regexp {u_tap_store\.g_macro\\?\[(\d+)\\?\]} $name -> index]} {
      set macro($index) $inst
    }
  }
  set taps [lsort -integer [array names seeds]]
  if {[llength $taps] != 12 || [llength [array names macro]] != 6} {
    error "tap regions: found [llength $taps] tap cells and [llength [array names macro]] tap macros, not 12 and 6"
  }

  # Backward cones from the D pins, through combinational cells only.
  array set owner {}
  foreach tap $taps {
    set visited [dict create]
    set front {}
    foreach inst $seeds($tap) {
      set d [$inst findITerm D]
      if {$d ne "NULL"} {
        lappend front $d
      }
    }
    while {[llength $front]} {
      set next {}
      foreach iterm $front {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $visited $inst] || [is_boundary $inst]} {
          continue
        }
        dict set visited $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
      set front $next
    }
    foreach inst [dict keys $visited] {
      lappend owner($inst) $tap
    }
  }

  # Region boxes on the pin side of each macro half, beyond its pin halo. Bits 0 to 31 of a word, and so
  # the even tap, lie in the half that holds the A_DOUT[0] pin. The strips of E1 meet in its middle, and
  # the halves next to the spine reach into it.
  set halo [expr {round($::region_halo * $dbu)}]
  set gap [expr {round($::region_gap * $dbu)}]
  set spine [expr {round($::region_spine * $dbu)}]
  set e1_depth [expr {([[$macro(2) getBBox] yMin] - [[$macro(4) getBBox] yMax] - 2 * $halo) / 2}]
  set core [$block getCoreArea]
  foreach tap $taps {
    set inst $macro([expr {$tap / 2}])
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
    set west_even [expr {[$pin xMin] < $middle}]
    set west_macro [expr {$middle < ([$core xMin] + [$core xMax]) / 2}]
    if {($tap % 2 == 0) == $west_even} {
      set x1 [$box xMin]
      set x2 [expr {$middle - $gap}]
      if {!$west_macro} {
        set x1 [expr {$x1 - $spine}]
      }
    } else {
      set x1 [expr {$middle + $gap}]
      set x2 [$box xMax]
      if {$west_macro} {
        set x2 [expr {$x2 + $spine}]
      }
    }
    set depth [expr {$tap < 4 ? round($::region_depth_e2 * $dbu) : $e1_depth}]
    if {[$pin yMin] < ([$box yMin] + [$box yMax]) / 2} {
      set y2 [expr {[$box yMin] - $halo}]
      set y1 [expr {$y2 - $depth}]
    } else {
      set y1 [expr {[$box yMax] + $halo}]
      set y2 [expr {$y1 + $depth}]
    }
    set ::tap_box($tap) [list $x1 $y1 $x2 $y2]
    set ::tap_members($tap) {}
  }

  # Membership.
  set handle [open $::build/reports/regions.txt w]
  puts $handle [format "%-4s %9s %9s %12s %12s %8s" tap registers logic cell_um2 region_um2 density]
  array set count {}
  array set area {}
  foreach tap $taps {
    set count($tap) [llength $seeds($tap)]
    set area($tap) 0.0
    foreach inst $seeds($tap) {
      lappend ::tap_members($tap) $inst
      set master [$inst getMaster]
      set area($tap) [expr {$area($tap) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set logic($tap) 0
  }
  set shared 0
  foreach {inst taps_reaching} [array get owner] {
    set taps_reaching [lsort -unique $taps_reaching]
    if {[llength $taps_reaching] != 1} {
      incr shared
      continue
    }
    set tap [lindex $taps_reaching 0]
    lappend ::tap_members($tap) $inst
    incr logic($tap)
    set master [$inst getMaster]
    set area($tap) [expr {$area($tap) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  foreach tap $taps {
    lassign $::tap_box($tap) x1 y1 x2 y2
    set region_area [expr {($x2 - $x1) * ($y2 - $y1) / double($dbu * $dbu)}]
    puts $handle [format "%-4d %9d %9d %12.0f %12.0f %7.1f%%" $tap $count($tap) $logic($tap) $area($tap) \
      $region_area [expr {100.0 * $area($tap) / $region_area}]]
  }
  puts $handle "combinational cells reached from more than one tap, left free: $shared"
  close $handle
  puts [exec cat $::build/reports/regions.txt]
}

# Buffers and inverters that placement added inside a tap (timing-driven placement's own repair) join
# that tap's cells: a free buffer, inverter or delay cell whose signal nets reach members of one tap
# only, besides other such free cells, over three passes.
proc adopt_tap_buffers {} {
  set owner [dict create]
  foreach tap [array names ::tap_members] {
    foreach inst $::tap_members($tap) {
      dict set owner $inst $tap
    }
  }
  set adopted 0
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $owner $inst] || ![is_neutral $inst]} {
        continue
      }
      set target ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 40} {
          set target mixed
          break
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $owner $other_inst]} {
            set tap [dict get $owner $other_inst]
            if {$target eq ""} {
              set target $tap
            } elseif {$target ne $tap} {
              set target mixed
            }
          } elseif {![is_neutral $other_inst]} {
            set target mixed
          }
        }
        if {$target eq "mixed"} {
          break
        }
      }
      if {$target ne "" && $target ne "mixed"} {
        dict set owner $inst $target
        lappend ::tap_members($target) $inst
        incr adopted
      }
    }
  }
  puts "buffers adopted by the tap cells: $adopted"
}

proc is_neutral {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  return [expr {[$master getType] eq "CORE" && ([string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match sg13g2_dlygate* $name])}]
}

# Share of each tap's cells inside its region box, as placed.
proc report_tap_spread {file} {
  set handle [open $file w]
  puts $handle [format "%-4s %7s %10s %22s %22s" tap cells in_region "x range (um)" "y range (um)"]
  foreach tap [lsort -integer [array names ::tap_members]] {
    lassign $::tap_box($tap) x1 y1 x2 y2
    set inside 0
    set xs {}
    set ys {}
    foreach inst $::tap_members($tap) {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        incr inside
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set count [llength $xs]
    set low [expr {$count / 20}]
    set high [expr {$count - 1 - $count / 20}]
    puts $handle [format "%-4d %7d %9.1f%% %10.0f .. %-8.0f %10.0f .. %-8.0f" $tap $count [expr {100.0 * $inside / $count}] \
      [expr {[lindex $xs $low] / 1000.0}] [expr {[lindex $xs $high] / 1000.0}] [expr {[lindex $ys $low] / 1000.0}] [expr {[lindex $ys $high] / 1000.0}]]
  }
  puts $handle "ranges are the 5th to 95th percentile of the cells' positions"
  close $handle
  puts [exec cat $file]
}
