source flow/common.tcl

set mode $::env(FLOW_MODE)
set stage final
if {[info exists ::env(FLOW_SKEW_STAGE)]} {
  set stage $::env(FLOW_SKEW_STAGE)
}
set insertion_limit 2.7
set skew_limit 0.6

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/kholm_demod_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc.tcl
if {$stage eq "final"} {
  foreach corner $corners {
    read_spef -corner $corner $build/final_$corner.spef
  }
} else {
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# SINKS
# Every flop clock pin and every SRAM clock pin, sorted by the test mux that drives its tree.
set sinks {}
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
    lappend sinks [list $tree [$inst getName]/[[$clock getMTerm] getName]]
  }
}

set latest_sink [dict create]
set listing [open $build/reports/skew_sinks_$mode.txt w]
puts $listing [format "%-4s %-9s %-5s %7s %7s  %s" tree clock corner early late sink]
foreach sink $sinks {
  lassign $sink tree name
  set pin [sta::find_pin $name]
  dict for {key times} [clock_latencies $pin] {
    lassign $key clock corner
    lassign $times early late
    if {![dict exists $latest_sink $tree,$clock,$corner] || $late > [lindex [dict get $latest_sink $tree,$clock,$corner] 1]} {
      dict set latest_sink $tree,$clock,$corner [list $name $late]
    }
    dict lappend early_times $tree,$clock,$corner $early
    dict lappend late_times $tree,$clock,$corner $late
    puts $listing [format "%-4s %-9s %-5s %7.3f %7.3f  %s" $tree $clock $corner $early $late $name]
  }
}
close $listing

# TABLE
set handle [open $build/reports/skew_$mode.txt w]
puts $handle "mode $mode, $stage database, latency of the rising edge from the clock port (ns)"
puts $handle [format "%-6s %-4s %-9s %-5s %6s %8s %8s %8s %8s %10s  %s" mode tree clock corner sinks earliest latest insertion skew worst_skew verdict]
foreach key [lsort [dict keys $late_times]] {
  lassign [split $key ,] tree clock corner
  set late [dict get $late_times $key]
  set early [dict get $early_times $key]
  set latest [tcl::mathfunc::max {*}$late]
  set earliest_late [tcl::mathfunc::min {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  set skew [expr {$latest - $earliest_late}]
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$corner ne "slow" || ![string match func_* $mode]} {
    set verdict -
  }
  puts $handle [format "%-6s %-4s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f %10.3f  %s" $mode $tree $clock $corner [llength $late] \
    $earliest_late $latest $latest $skew [expr {$latest - $earliest}] $verdict]
}
puts $handle "insertion = latest late arrival, skew = latest minus earliest late arrival, worst_skew = latest late minus earliest early"

# LEVELS
# The latest sink's clock path is walked back to the port, and each cell's late arrival at its output
# is charged to the level that the cell belongs to.
proc clock_level {name} {
  switch -glob -- $name {
    *_input* - clk_a_repeat* - clk_b_repeat* { return pin }
    u_clock_switch.* { return switch }
    u_*_clock_mux.* { return test_mux }
    *_clock_free* - gate_drive* - gate_delay* { return root }
    clkbuf_leaf_* { return leaf }
    clkbuf_0_* - clkbuf_1_* - clkbuf_2_* { return trunk }
    default { return branch }
  }
}
set level_rows {}
foreach key [lsort [dict keys $latest_sink]] {
  lassign [split $key ,] tree clock corner
  lassign [dict get $latest_sink $key] sink latest
  set levels [dict create]
  set iterm [[sta::sta_to_db_pin [sta::find_pin $sink]] getNet]
  set arrival $latest
  set net $iterm
  set current leaf
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set output [dict get [clock_latencies [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]] [list $clock $corner]]
    if {![dict exists $levels $current]} {
      dict set levels $current 0.0
    }
    dict set levels $current [expr {[dict get $levels $current] + $arrival - [lindex $output 1]}]
    set arrival [lindex $output 1]
    set current [clock_level [$inst getName]]
    if {[[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_lgcp_1} && $current ne "switch"} {
      set current gate
    }
    set next "NULL"
    set worst -1.0
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set times [clock_latencies [sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"]]
      if {[dict exists $times [list $clock $corner]] && [lindex [dict get $times [list $clock $corner]] 1] > $worst} {
        set worst [lindex [dict get $times [list $clock $corner]] 1]
        set next [$input getNet]
      }
    }
    set net $next
  }
  if {![dict exists $levels $current]} {
    dict set levels $current 0.0
  }
  dict set levels $current [expr {[dict get $levels $current] + $arrival}]
  set row [format "%-6s %-4s %-9s %-5s" $mode $tree $clock $corner]
  foreach level {pin switch test_mux root gate trunk branch leaf} {
    if {![dict exists $levels $level]} {
      dict set levels $level 0.0
    }
    append row [format " %8.3f" [dict get $levels $level]]
  }
  lappend level_rows [format "%s %8.3f  %s" $row $latest $sink]
}
puts $handle "\nlatest sink's insertion by level (ns; each level from the output before it to its own output, the leaf to the sink pin)"
puts $handle [format "%-6s %-4s %-9s %-5s %8s %8s %8s %8s %8s %8s %8s %8s %8s  %s" mode tree clock corner pin switch test_mux root gate trunk branch leaf total sink]
puts $handle [join $level_rows \n]
puts $handle "limits in the functional modes at the slow corner: insertion $insertion_limit ns, skew $skew_limit ns"
close $handle
puts [exec cat $build/reports/skew_$mode.txt]
