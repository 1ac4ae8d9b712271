# TEST ENABLES
# The clock gates' test enables are constant in both modes, so repair sees no
# slew on their nets, and synthesis drives each group of them from a single
# small inverter. Each driver of a test enable is raised to the fourth
# strength, which meets the slew limit for the nine gates that a net reaches
# at most. The caller has the block in block.
set raised 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set name [[$driver getMaster] getName]
    if {[regexp {^(sg13g2_(inv|buf))_(1|2)$} $name -> stem]} {
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster ${stem}_4]
      $driver setDoNotTouch $kept
      incr raised
    }
  }
}
puts "gate enables: $raised test enable drivers raised to the fourth strength"
