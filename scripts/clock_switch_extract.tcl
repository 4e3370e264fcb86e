source flow/common.tcl
set corner [lindex $corners 0]
set out $::env(SWITCH_OUT)

# DELAYS AT ONE CORNER
read_db $build/final.odb
read_sdc constraints/kholm_demod_environment.sdc
read_spef $build/final_$corner.spef
write_sdf -digits 4 -no_timestamp $out/kholm_demod_$corner.sdf

# CELLS AHEAD OF THE TEST MUX
# Every input of the switch and of the test mux is followed back through combinational cells to a port
# or to a register outside the switch. The only such register is the plan select.
set block [ord::get_db_block]
set mux [$block findInst u_core_clock_mux.u_mux]
set todo [list $mux]
foreach inst [$block getInsts] {
  if {[string match u_clock_switch.* [$inst getName]]} {
    lappend todo $inst
  }
}
set cells {}
set ports {}
set selects {}
while {[llength $todo]} {
  set todo [lassign $todo inst]
  if {$inst in $cells} {
    continue
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set sequential [expr {[$source findITerm CLK] ne "NULL" || [$source findITerm GATE] ne "NULL"}]
    if {$sequential && ![string match u_clock_switch.* [$source getName]]} {
      lappend selects [list [$net getName] "[$source getName]/[[$driver getMTerm] getName]"]
    } else {
      lappend todo $source
    }
  }
}

# ROOT BUFFERS
# The free branch leaves the test mux through its strong buffer, which drives one root buffer for each
# band (some behind a delay buffer), and each band enters its tree at its first tree buffer. Every
# branch is followed through single buffers to a tree buffer; a branch that ends elsewhere is written
# as unended, and the simulation then does not run.
set observed [list [list switch [[[[$block findInst u_clock_switch.u_or] findITerm X] getNet] getName]]]
set net [[$mux findITerm X] getNet]
lappend observed [list mux [$net getName]]
set unended {}
set nets [list $net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] == 0} {
    lappend unended [$net getName]
    continue
  }
  foreach buffer $buffers {
    lappend cells $buffer
    set output [[$buffer findITerm X] getNet]
    lappend observed [list [$buffer getName] [$output getName]]
    if {![string match clkbuf_* [$buffer getName]]} {
      lappend nets $output
    }
  }
}

# STRUCTURE FILE
set handle [open $out/structure_$corner.txt w]
foreach inst $cells {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "[[$iterm getMTerm] getName]:$direction=[[$iterm getNet] getName]"
  }
  puts $handle "cell [$inst getName] [[$inst getMaster] getName] [join $pins]"
}
foreach port [lsort -unique $ports] {
  puts $handle "port [join $port]"
}
foreach select [lsort -unique $selects] {
  puts $handle "select [join $select]"
}
foreach point $observed {
  puts $handle "observe [join $point]"
}
foreach name $unended {
  puts $handle "unended $name"
}
close $handle
