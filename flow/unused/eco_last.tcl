# LAST SETUP MISSES
# After the two setup passes a few register paths can still miss at slow. On run R30 pass 2 ended at
# -0.027 ns on two endpoints, the interpolator's s2_horner[3] to s3_horner[16] and [15], through 30 gates of
# the Horner multiply; the next endpoints were at +0.017 ns. The buffer rules of the setup stage have
# nothing left to act on there, and a whole third pass made other paths slower on run R26 (its 117 rerouted
# nets moved the AGC's paths by 0.04 ns). This stage therefore only sizes gates, to a margin of 0.08 ns, on
# parasitics extracted from its input, and routes again only the nets of changed cells and the nets on a
# non-default rule, which an incremental detailed route would leave in pieces (eco_nets.tcl).
source flow/common.tcl
source flow/legalize.tcl
load_stage 9_eco_setup2.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach corner $corners {
  read_spef -corner $corner $build/eco_last_$corner.spef
}
write_stage_report eco_last_before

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
# ELECTRICAL MISSES
# The long-net ECO puts a buffer beside a weak driver at the driver cell's origin. For an SRAM that origin
# is the macro's lower left corner: on run R30 such buffers of A_DOUT[46] and [47] of tap macro 2 and of
# A_DOUT[42] of bank 1 stood 540 to 580 um from their pins, and the pins drove 118 to 120 fF (limit 64).
# An o21ai_1 drove 200 um of wire to one load (slew 2.57 ns, limit 2.51). For each net with a slew or
# capacitance miss at slow, a single buffer load is moved beside the driver's pin (for a macro, in front
# of the pin's edge); otherwise a buf_8 is put in there and drives the wire.
proc electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} {
        error "last setup ECO: pin [lindex $line 0] of an electrical miss not found"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}
proc micron_point {dbu_x dbu_y} {
  return [list [ord::dbu_to_microns $dbu_x] [ord::dbu_to_microns $dbu_y]]
}
foreach net [electrical_misses] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "last setup ECO: net [$net getName] with an electrical miss has no driver"
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    error "last setup ECO: driver of net [$net getName] has no pin shape"
  }
  # Beside a macro's pin means in front of its edge, beyond the pin halo of 10 um.
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isBlock]} {
    set box [$driver_inst getBBox]
    set clear [ord::microns_to_dbu 12.0]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $clear}]
    } else {
      set y [expr {[$box yMax] + $clear}]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load_inst [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
    $load_inst setLocation $x $y
    puts "last setup ECO: [$load_inst getName] moved beside [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } else {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ ""} [$net getName]]] \
      -location [micron_point $x $y] -buffer_name eco_pin_buf
    puts "last setup ECO: buf_8 beside [[$driver getInst] getName]/[[$driver getMTerm] getName] on [$net getName]"
  }
}

# repair_timing with "sizeup,swap" and a margin of 0.05 ns swapped pins on 18 cells of R30's database and
# sized none, and the rerouted database read -0.025 ns on five interpolator endpoints, so the moves are
# chosen here one by one on the timing graph (eco_last_sizing.tcl), in rounds until a round keeps none.
source flow/unused/eco_last_sizing.tcl
for {set round 0} {$round < 6 && [llength [last_sizing 0.08]] > 0} {incr round} {}
repair_timing -hold -hold_margin 0.05 -max_utilization 95

# Unchanged cells are locked while the resized and moved ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lrange $before($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalize $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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
    puts "last setup ECO: [$inst getName] [[$inst getMaster] getName]"
    set iterms [$inst getITerms]
  } else {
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
if {$changed == 0} {
  puts "last setup ECO: no cell changed"
}
foreach net [dict values $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last setup ECO: $changed new, resized or moved cells, [dict size $dirty] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_last.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_last_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/eco_last_antenna_$round.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_last_drc.rpt -verbose 1
}
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_last.odb
set handle [open $build/reports/eco_last.txt w]
puts $handle "cells changed $changed  nets routed again [dict size $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_last_drc.rpt] \n] violation*]]"
close $handle
