# SCAN ENABLE SIZES
# The flops' scan enables are constant in both modes, so later repairs never
# see their nets, while sign-off reads their slew after routing, up to a
# third above this estimate and more on nets that routing lengthens. Each
# buffer and inverter of the trees is raised, one strength at a time, while
# a pin that it drives reads over half the limit with the case analysis
# lifted. The first cells at the ports stay release 1.1's
# (flow/dcb/pin_wires.tcl). The caller has the trees in held_cells.
set enable_slew_limit 0.45
set raised 0
for {set pass 0} {$pass < 3} {incr pass} {
  set raised_now 0
  foreach name $held_cells {
    set driver [$block findInst $name]
    if {![regexp {^(sg13g2_(inv|buf))_(\d+)$} [[$driver getMaster] getName] -> stem kind strength]} {
      continue
    }
    if {$strength >= 4 || [llength [[[$driver findITerm A] getNet] getBTerms]] > 0} {
      continue
    }
    set output [$driver findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $enable_slew_limit} {
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster [[ord::get_db] findMaster ${stem}_[expr {$strength * 2}]]
      $driver setDoNotTouch $kept
      incr raised_now
    }
  }
  incr raised $raised_now
  if {$raised_now == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "scan enables: $raised raises of [llength $held_cells] tree cells, to keep every pin under $enable_slew_limit ns"
