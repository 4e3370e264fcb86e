# WORST PATHS OF A STAGE DATABASE
# A probe, outside the build and CI. It loads one stage database of the build folder with the flow
# constraints, times it at one corner on the placement estimate (or on a SPEF), and prints the worst
# setup endpoints with their startpoints, then the cells of the worst path into one endpoint with each
# cell's master, place and arrival. runs/layout_r40.rst quotes it on run R40's 6_place.odb and 7_cts.odb.
#
# Environment: FLOW_BUILD, FLOW_THREADS, FLOW_CORNERS (one corner, e.g. slow; unset for grt),
#   PROBE_STAGE     the database, e.g. 6_place.odb; or grt, which runs flow/grt.tcl in this session on
#                   the folder's 7_cts.odb (writing its 8_grt.odb and reports there, so give a folder
#                   of its own) and times on its global-route parasitics
#   PROBE_TREE      1 once the clock tree is built (propagated clocks), else 0
#   PROBE_SPEF      optional: a SPEF of that database to read in place of the placement estimate
#   PROBE_COUNT     how many failing endpoints to list (default 40)
#   PROBE_ENDPOINT  optional: a pin whose worst path is listed cell by cell
if {$::env(PROBE_STAGE) eq "grt"} {
  # flow/grt.tcl reads flow/common.tcl itself, with the stage's own corners (FLOW_CORNERS unset: slow
  # and fast), so that its repairs are the stage's.
  source flow/grt.tcl
} else {
  source flow/common.tcl
  if {[llength $corners] != 1} {
    error "stage paths: give one corner (FLOW_CORNERS), not $corners"
  }
  load_stage $::env(PROBE_STAGE) $::env(PROBE_TREE)
  if {[info exists ::env(PROBE_SPEF)]} {
    read_spef -corner $corners $::env(PROBE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
set count 40
if {[info exists ::env(PROBE_COUNT)]} {
  set count $::env(PROBE_COUNT)
}
puts [format "stage paths: %s, worst setup slack %.3f ns" $::env(PROBE_STAGE) [expr {[sta::worst_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0.0 -format summary

if {[info exists ::env(PROBE_ENDPOINT)]} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set ends [sta::find_timing_paths -to [get_pins $::env(PROBE_ENDPOINT)] -path_delay max -group_path_count 1 \
              -endpoint_path_count 1]
  if {![llength $ends]} {
    error "stage paths: no path into $::env(PROBE_ENDPOINT)"
  }
  set path_end [lindex $ends 0]
  puts [format "stage paths: worst path into %s, slack %.3f ns" $::env(PROBE_ENDPOINT) [get_property $path_end slack]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst NULL
    if {![catch {sta::sta_to_db_pin $pin} iterm] && $iterm ne "NULL" && $iterm ne ""} {
      set inst [$iterm getInst]
    }
    if {$inst eq "NULL"} {
      puts [format "  %-64s %-20s %23s %8.3f" $name port "" [get_property $point arrival]]
      continue
    }
    lassign [$inst getLocation] x y
    puts [format "  %-64s %-20s (%8.1f, %8.1f) um %8.3f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $microns}] [expr {double($y) / $microns}] [get_property $point arrival]]
  }
}
