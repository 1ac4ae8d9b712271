# SCAN ENABLES
# The flops' scan enables are constant in both modes, so repair sees no slew
# on their nets, while sign-off reads it. Every buffer and inverter of the
# scan enable trees, back to the port, is raised to the fourth strength,
# which meets the slew limit for the eight loads that a tree net reaches at
# most, except the cell at the port, which drives one inverter. The caller
# has the block in block.
proc raise_driver {net seen_name} {
  upvar $seen_name seen
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    return 0
  }
  dict set seen [$net getName] 1
  set raised 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(sg13g2_(inv|buf))_(\d+)$} [[$driver getMaster] getName] -> stem kind strength]} {
      continue
    }
    # The port's own first cell stays release 1.1's (flow/dcb/pin_wires.tcl).
    if {[llength [[[$driver findITerm A] getNet] getBTerms]] > 0} {
      continue
    }
    if {$strength < 4} {
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster ${stem}_4]
      $driver setDoNotTouch $kept
      incr raised
    }
    incr raised [raise_driver [[$driver findITerm A] getNet] seen]
  }
  return $raised
}

set seen {}
set raised 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    incr raised [raise_driver [$enable getNet] seen]
  }
}
puts "scan enables: $raised drivers raised to the fourth strength"
