# LONG STAGES
# On the routed database a weak gate that drives a wire across a macro row takes up to 2 ns at slow
# (run R11: a nand3_1 2.07 ns, an xor2_1 0.91 ns on the worst path), and repair_timing cannot buffer
# such a net on extracted parasitics, since its Steiner tree runs over the macro (RSZ-0075), so it only
# sizes gates. Every stage on a path within slack_max of failing, from a driver's input to the next
# cell's input, that takes more than delay_min and whose net spans more than 100 um gets a strong
# driver: a buffer or an inverter becomes its x8 size, and any other gate gets a buf_8 beside it that
# drives the whole wire. Registers keep their drivers, and their nets are left to repair_timing.
proc strengthen_long_stages {slack_max delay_min} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $slack_max]
  set stages [dict create]
  foreach end $ends {
    set input_arrival ""
    set driver ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        set start $input_arrival
      } elseif {$driver ne ""} {
        set name [get_full_name $driver]
        if {$start ne "" && [expr {$arrival - $start}] > $delay_min
            && (![dict exists $stages $name] || [lindex [dict get $stages $name] 0] < $arrival - $start)} {
          dict set stages $name [list [expr {$arrival - $start}] $driver]
        }
        set driver ""
      }
      set input_arrival $arrival
    }
  }
  set resized 0
  set buffered 0
  set lines {}
  foreach name [dict keys $stages] {
    lassign [dict get $stages $name] delay pin
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$master isSequential] || [$master isBlock] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span < 100} {
      continue
    }
    set master_name [$master getName]
    if {[regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master_name -> kind]} {
      $inst swapMaster [$db findMaster sg13g2_${kind}_8]
      incr resized
      lappend lines [format "%-50s %-16s %6.3f ns %5.0f um  to sg13g2_${kind}_8" $name $master_name $delay $span]
    } elseif {![regexp {^sg13g2_(buf|inv)_(8|16)$} $master_name]} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -buffer_name eco_wire_buf \
        -location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
                        [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
      incr buffered
      lappend lines [format "%-50s %-16s %6.3f ns %5.0f um  buf_8 beside it" $name $master_name $delay $span]
    }
  }
  puts "long stages: [llength $ends] endpoints within $slack_max ns, [dict size $stages] stages over $delay_min ns,\
    $resized drivers resized, $buffered buffered"
  return [concat [list "long stages: $resized drivers resized, $buffered buffered"] $lines]
}
