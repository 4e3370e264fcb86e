# CLOCK TRUNK NETS ON THE ROUTED DATABASE
# The route stage takes the trunks' non-default rule off before its antenna repair (flow/route.tcl), so
# the later ECO stages no longer find the trunks by their rule. Run R37's eco stage left three trunk nets
# in pieces (clknet_1_1_0_net48368, u_header_decoder.array_clk and net48352: six loaded pins without
# parasitics in check-views, DRT-0206 in the next detailed route), as incremental detailed routes left
# the trunks of run R8. The trunks are therefore found again here by the clock tree script's own
# criteria (flow/cts.tcl, clock trunk nets): the nets behind the clk_a and clk_b port buffers, and every
# clock net that drives clock buffers only and feeds 256 sinks or more through them. A stage routes them
# again from their guides under the default rule.

# Sink pins behind a clock net, through clock buffers (as branch_sinks in flow/cts.tcl).
proc trunk_sinks {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        if {[[$inst findITerm X] getNet] ne "NULL"} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } elseif {$master ne "sg13g2_slgcp_1"} {
        incr count
      }
    }
  }
  return $count
}

proc clock_trunk_nets {block} {
  set trunks {}
  foreach port {clk_a clk_b} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend trunks [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net in $trunks} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}}]
    if {[llength $loads] && [llength [lsearch -all -not $loads sg13g2_buf_*]] == 0 && [trunk_sinks $net] >= 256} {
      lappend trunks $net
    }
  }
  if {![llength $trunks]} {
    error "clock trunks: none found"
  }
  puts "clock trunks: [llength $trunks] nets routed again from their guides"
  return $trunks
}
