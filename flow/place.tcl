source flow/common.tcl
load_stage 5_pdn.odb
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Held to their strips, the tap cells sent more nets across Row B than its spine carries, and global
# routing did not converge (run R5, runs/tap_regions.rst). The placer places them freely again, and
# reports/tap_spread.txt shows where each tap went (flow/regions.tcl).
source flow/regions.tcl
find_tap_cells
global_placement -density 0.62 -timing_driven -routability_driven
adopt_tap_buffers
report_tap_spread $build/reports/tap_spread.txt

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND TIE CELLS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# DETAILED PLACEMENT
# The detailed placer's improvement pass shortens wires by local moves (on run R3's placement it took
# setup from -2.63 ns and TNS -1,164 ns to -1.76 and -299).
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/6_place.odb
estimate_parasitics -placement
write_stage_report place

# INTEGRATION CHECKS
set checks {}

# Every endpoint is constrained, and the flow constraints match what they name.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set unconstrained [utl::redirectStringEnd]
set unconstrained_count [regexp -all -line {^\s+\S} $unconstrained]
lappend checks [list unconstrained_endpoints $unconstrained_count $unconstrained]

utl::redirectStringBegin
read_sdc $flow_sdc
set sdc_log [utl::redirectStringEnd]
set unmatched [lsearch -all -inline -regexp [split $sdc_log \n] {not found|matched no|no objects|No .* matched}]
lappend checks [list sdc_unmatched [llength $unmatched] [join $unmatched \n]]

# Macros lie inside the core on the manufacturing grid, fixed, in R0 or MX, overlapping nothing.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend problems "not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    lappend bad_macros "[$inst getName]: [join $problems {, }]"
  }
}
lappend checks [list illegal_macros [llength $bad_macros] [join $bad_macros \n]]

# Every supply pin is on a supply net, and each supply net is one connected grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend loose "$net: $message"
  }
}
lappend checks [list unconnected_supply [llength $loose] [join [lrange $loose 0 49] \n]]

set handle [open $build/reports/place_checks.txt w]
foreach check $checks {
  lassign $check name count detail
  puts $handle "[expr {$count ? "FAIL" : "PASS"}] $name $count"
  if {$count} {
    puts $handle $detail
  }
}
close $handle
puts [exec cat $build/reports/place_checks.txt]
