# CLOCK PORT REPEATERS ON THE ROUTED DATABASE
# The clk_a and clk_b port buffers at the south edge drive the clock switch about 760 um away through the
# spines of Rows A and B with no repeater. Sign-off on run R12a read 154.25 ps of clock-pin slew at
# typical on the switch's clk_b reset synchronizer (limit 150 ps). Each of the two wires gets a second
# buf_16 halfway, on the double rule like the wire itself, and only these nets and the other nets on
# the double rule are routed again.
source flow/common.tcl
source flow/legalize.tcl
load_stage 9_eco_fix.odb 1
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "clock ECO: no non-default rule clock_trunk in the database"
}
set dirty {}
foreach port {clk_a clk_b} {
  set port_net [[$block findBTerm $port] getNet]
  set inputs [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    error "clock ECO: $port drives [llength $inputs] cells, not its port buffer alone"
  }
  set buffer [[lindex $inputs 0] getInst]
  set net [[$buffer findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set load_y 0
  foreach iterm $loads {
    incr load_y [lindex [[$iterm getInst] getLocation] 1]
  }
  set load_y [expr {$load_y / [llength $loads]}]
  lassign [$buffer getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name ${port}_repeat
  set net [[$buffer findITerm X] getNet]
  set repeaters [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $repeaters] != 1} {
    error "clock ECO: the $port port buffer drives [llength $repeaters] cells after the repeater went in"
  }
  set repeater [[lindex $repeaters 0] getInst]
  $repeater setLocation $x [expr {($y + $load_y) / 2}]
  foreach wire_net [list $net [[$repeater findITerm X] getNet]] {
    $wire_net setSigType CLOCK
    $wire_net setNonDefaultRule $rule
    lappend dirty $wire_net
  }
  puts [format "clock ECO: %s repeater %s at (%.1f, %.1f) um" $port [$repeater getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {($y + $load_y) / 2}]]]
}

# Unchanged cells are locked while the repeaters are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_legalize $block
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "clock ECO: legalization moved [llength $moved] old cells: [lrange $moved 0 9]"
}
# Every net on the double rule is routed again as well: the incremental global route takes them up, and
# a first run of this stage left 38 of them cut short (check-views found them without parasitics).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $dirty} {
    lappend dirty $net
  }
}
foreach net $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_clock.rpt
check_placement -verbose

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -droute_end_iter 64 -output_drc $build/reports/eco_clock_drc.rpt -verbose 1
source flow/route_notch.tcl
set notches [repair_metal2_notches]

write_db $build/9_eco_clock.odb
set handle [open $build/reports/eco_clock.txt w]
puts $handle "nets routed again [llength $dirty]"
puts $handle "metal2 notches patched $notches"
puts $handle "antenna violations [check_antennas]"
puts $handle "router violations [llength [lsearch -all [split [exec cat $build/reports/eco_clock_drc.rpt] \n] violation*]]"
close $handle
puts [exec cat $build/reports/eco_clock.txt]
