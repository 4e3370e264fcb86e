set_thread_count $::env(FLOW_THREADS)

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_sdc constraints/kholm_demod_flow.sdc
file mkdir $build/reports

# LIBRARIES
set sram_cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach cell $sram_cells {
  lappend lef_files $platform/lef/$cell.lef
}

set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
# The SRAM Liberty comes from the kit, because the platform's copy gives DOUT a max_capacitance of 6.4e-14 pF.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach cell $sram_cells {
  lappend liberty(slow) $sram_lib/${cell}_slow_1p08V_125C.lib
  lappend liberty(typ) $sram_lib/${cell}_typ_1p20V_25C.lib
  lappend liberty(fast) $sram_lib/${cell}_fast_1p32V_m55C.lib
}

# A view is written with one corner loaded (FLOW_CORNERS=typ), because several corners mix their clock-to-output times.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

# CELL USE
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
              sg13g2_decap_* sg13g2_fill_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Follow a clock pin back through gates and buffers to the test mux that drives its tree (core, ahb or none).
proc clock_tree_of {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    switch -glob -- [$inst getName] {
      u_core_clock_mux.* { return core }
      u_ahb_clock_mux.* { return ahb }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

# Arrival of each clock's rising edge at a register or SRAM clock pin, {clock corner} -> {early late} in ns.
proc clock_latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} index {0 1} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      if {![dict exists $found [list $clock $corner]]} {
        dict set found [list $clock $corner] [list {} {}]
      }
      set times [dict get $found [list $clock $corner]]
      lset times $index [concat [lindex $times $index] $time]
      dict set found [list $clock $corner] $times
    }
    $paths finish
  }
  return [dict map {key times} $found {
    list [tcl::mathfunc::min {*}[lindex $times 0]] [tcl::mathfunc::max {*}[lindex $times 1]]
  }]
}

# Load a stage's database with the flow constraints, or after the tree with propagated clocks.
proc load_stage {odb {tree_built 0}} {
  read_db $::build/$odb
  set ::clock_tree_built $tree_built
  read_sdc $::flow_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  source flow/rc.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# repair_timing can leave long strings of rebuffer cells on one path, which legalization then spreads
# apart. Every rebuffer cell that drives or follows another one is taken out, and repair_design then
# buffers what needs it.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName] [[$driver getInst] getName]
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer cells in strings: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

# Short stage report: slack and TNS per corner, area and utilization.
proc write_stage_report {stage} {
  set handle [open $::build/reports/$stage.txt w]
  puts $handle "stage $stage"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts $handle [format "%-5s setup_wns %8.3f ns  setup_tns %10.3f ns  hold_wns %8.3f ns" $corner \
      [sta::time_sta_ui [expr {min(0.0, $setup)}]] [sta::time_sta_ui $tns] [sta::time_sta_ui [expr {min(0.0, $hold)}]]]
    puts $handle [format "%-5s setup_worst %8.3f ns  hold_worst %8.3f ns" $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $handle [format "cells %d  cell_area %.0f um2  macro_area %.0f um2  core_area %.0f um2" \
    $cells $cell_area $macro_area $core_area]
  puts $handle [format "utilization %.1f %%  (cells over the core less macros)  %.1f %% (cells and macros over the core)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $::build/reports/$stage.txt]
}

# Extraction with the kit's rules into PREFIX_typ.spef; the slow and fast files scale its capacitance by
# 1.12 and 0.88, the spread of the rules around nominal. Extraction drops the router's patches from the
# database, so a database to be kept is written before this is called.
proc write_corner_spef {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  set handle [open ${prefix}_typ.spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open ${prefix}_$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $handle
  }
}
