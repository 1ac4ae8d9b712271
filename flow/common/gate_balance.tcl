# GATES WITHIN A SET
# The gates under one gating buffer were balanced together, and they still
# differ by their own trees. Each gate is brought to the latest of its set by
# delay behind it, on the gated side, where it toggles only while the gate is
# open. The caller gives gating_nets and has the block in block.
proc set_gates {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[set_gates [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

proc gated_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[gated_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc gated_arrival {gate} {
  set pins [gated_sinks [[$gate findITerm GCLK] getNet]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set behind 0
foreach gating_net $gating_nets {
  set members [set_gates [$block findNet $gating_net]]
  if {[llength $members] < 2} {
    continue
  }
  set latest 0.0
  foreach gate $members {
    set latest [expr {max($latest, [gated_arrival $gate])}]
  }
  foreach gate $members {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set location [list [expr {[[$gate getBBox] xMin] / 1000.0}] [expr {[[$gate getBBox] yMin] / 1000.0}]]
    set arrival [gated_arrival $gate]
    foreach {cell step} {sg13g2_dlygate4sd3_1 0.75 sg13g2_buf_2 0.1} {
      while {$latest - $arrival > $step} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
          -buffer_name clk_core_delay -net_name clk_core_chain
        incr behind
        estimate_parasitics -placement
        set arrival [gated_arrival $gate]
      }
    }
  }
}
puts "balance: $behind delay cells behind gates, to the latest gate of each set"
