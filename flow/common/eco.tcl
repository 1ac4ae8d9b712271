set eco_scenes {func_slow func_fast shift_slow shift_fast}
set eco_block [ord::get_db_block]
set eco_started [clock milliseconds]
set eco_rounds {}

# MEASURES
proc eco_timing {} {
  set figures {}
  foreach scene $::eco_scenes {
    dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  dict set figures endpoints [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  return $figures
}

proc eco_worst {figures kind} {
  set column [expr {$kind eq "setup" ? 0 : 2}]
  return [tcl::mathfunc::min {*}[lmap scene $::eco_scenes {lindex [dict get $figures timing $scene] $column}]]
}

# A violator that sits on a kept cell or net, or on the clock network, is
# counted apart, because no repair of this stage may change it.
proc eco_kept_pin {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return 0
  }
  set inst [$::eco_block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return 0
  }
  if {[$inst isDoNotTouch] || [dict exists $::eco_clock_cells [$inst getName]]} {
    return 1
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    return [expr {[$net isDoNotTouch] || [dict exists $::eco_clock_nets [$net getName]]}]
  }
  return 0
}

# {slew {pin {value limit kept} ...} capacitance {...} fanout {...}}, the
# worst value of each pin over the scenes. The rows come by slack, so the
# first 5,000 of each kind hold every pin near its limit.
proc eco_limits {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -max_count 5000}
  set found {slew {} capacitance {} fanout {}}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> pin limit value]} {
      continue
    }
    if {![dict exists $found $kind $pin] || [lindex [dict get $found $kind $pin] 0] < $value} {
      dict set found $kind $pin [list $value $limit [eco_kept_pin $pin]]
    }
  }
  return $found
}

# Pins over their limit, or with margin (percent) over the limit less the
# margin; which is all, kept or free. Fanout takes no margin.
proc eco_limit_count {limits which {margin 0}} {
  set count 0
  dict for {kind pins} $limits {
    set share [expr {$kind eq "fanout" ? 1.0 : 1.0 - $margin / 100.0}]
    dict for {pin figures} $pins {
      lassign $figures value limit kept
      if {$value > $limit * $share && ($which eq "all" || ($which eq "kept") == $kept)} {
        incr count
      }
    }
  }
  return $count
}

# The router's own count of markers, without routing anything
proc eco_drc {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  set markers 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  return $markers
}

# {timing limits antennas drc trunks} on the routed wires
proc eco_measure {reports suffix} {
  extract_parasitics -for_timing
  set figures [dict create timing [eco_timing] limits [eco_limits]]
  dict set figures antennas [check_antennas -report_file $reports/eco_antennas$suffix.rpt]
  dict set figures drc [eco_drc $reports/eco_drc$suffix.rpt]
  dict set figures trunks [llength [lindex [eco_trunk_runs] 1]]
  puts [format "eco: worst setup %.3f ns, worst hold %.3f ns, %d pins over a limit (%d kept), %d within %d%% of one,\
    %d antenna nets, %d DRC markers, %d trunk nets off their rule" \
    [eco_worst $figures setup] [eco_worst $figures hold] [eco_limit_count [dict get $figures limits] all] \
    [eco_limit_count [dict get $figures limits] kept] [eco_limit_count [dict get $figures limits] free $::eco_limit_margin] \
    $::eco_limit_margin [dict get $figures antennas] [dict get $figures drc] [dict get $figures trunks]]
  return $figures
}

# CLOCK NETWORK
# Nets and cells from the clock ports through buffers, inverters and clock
# gates, down to the registers, macros and partitions
proc eco_find_clock_network {ports} {
  set ::eco_clock_cells {}
  set ::eco_clock_nets {}
  set nets {}
  foreach port $ports {
    lappend nets [[$::eco_block findBTerm $port] getNet]
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $::eco_clock_nets [$net getName]]} {
      continue
    }
    dict set ::eco_clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      dict set ::eco_clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# Repairs must not size, move or buffer the clock trees and their gates, so
# the whole network is kept during the repairs. It is set free again before
# routing, because the router cures no antenna on a kept net.
proc eco_hold_clock_network {} {
  set objects {}
  foreach name [dict keys $::eco_clock_cells] {
    lappend objects [$::eco_block findInst $name]
  }
  foreach name [dict keys $::eco_clock_nets] {
    lappend objects [$::eco_block findNet $name]
  }
  set ::eco_held {}
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend ::eco_held $object
    }
  }
}

proc eco_release_clock_network {} {
  foreach object $::eco_held {
    $object setDoNotTouch 0
  }
}

# TRUNK WIRES
proc eco_trunk_nets {} {
  set names {}
  foreach net [$::eco_block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The router may move sound wires to make way, the trunks too, so each trunk
# net's wire is compared before and after.
proc eco_trunk_wires {names} {
  set wires {}
  foreach name $names {
    dict set wires $name [eco_wire_state [$::eco_block findNet $name]]
  }
  return $wires
}

# A trunk net has a run off Metal5 and TopMetal1, or a narrow one, where the
# router took a cheaper way farther than two rows from a pin of its net (a
# port's reach includes the die's margin). Shapes under 1 um are patches.
proc eco_trunk_runs {} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set pin_reach [expr {2 * [[[lindex [$::eco_block getRows] 0] getSite] getHeight]}]
  set core [$::eco_block getCoreArea]
  set die [$::eco_block getDieArea]
  set port_reach [expr {$pin_reach + max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin])}]
  set trunk_layers [list [$tech findLayer Metal5] [$tech findLayer TopMetal1]]
  set runs {}
  set nets {}
  foreach name $::eco_trunk_names {
    set net [$::eco_block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      lappend pins [$term getBBox] [expr {[string match *dbBTerm* $term] ? $port_reach : $pin_reach}]
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set found 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set box [$shape getBox]
        set near 0
        foreach {pin reach} $pins {
          if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
              [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          continue
        }
        set margin [expr {[dict exists $::eco_trunk_attempts $name] ? [dict get $::eco_trunk_attempts $name] * $dbu / 2 : 1}]
        set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        if {[$shape getTechLayer] ni $trunk_layers} {
          lappend runs [list {} $grown]
          set found 1
        } elseif {min([$box dx], [$box dy]) < 2 * [[$shape getTechLayer] getWidth] && max([$box dx], [$box dy]) >= $dbu} {
          lappend runs [list [$shape getTechLayer] $grown]
          set found 1
        }
      }
    }
    if {$found} {
      lappend nets $net
    }
  }
  return [list $runs $nets]
}

# Trunk nets with such runs are routed again, as in the route stage: runs off
# the trunk's layers are blocked on those layers for the pass and narrow runs
# on their own layer, a net that comes back gets its blockages half a micron
# wider each time, the nets go first in the blocked pass where the router can
# be told so, and a plain pass then mends what the blockages left, twenty
# rounds at most.
set ::eco_trunk_attempts {}
if {[info commands trunk_first] eq ""} {
  proc trunk_first {names} {
    return {}
  }
}
proc eco_mend_trunks {reports} {
  set tech [ord::get_db_tech]
  set off_layers {}
  foreach layer {Metal2 Metal3 Metal4 TopMetal2} {
    lappend off_layers [$tech findLayer $layer]
  }
  set mended {}
  for {set round 1} {$round <= 20} {incr round} {
    lassign [eco_trunk_runs] runs nets
    if {[llength $nets] == 0} {
      break
    }
    set blockages {}
    foreach run $runs {
      lassign $run layer box
      foreach blocked [expr {$layer eq "" ? $off_layers : [list $layer]}] {
        lappend blockages [odb::dbObstruction_create $::eco_block $blocked {*}$box]
      }
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
      dict set mended [$net getName] 1
      dict incr ::eco_trunk_attempts [$net getName]
    }
    detailed_route -output_drc $reports/eco_trunk_drc.rpt -droute_end_iter 64 -verbose 0 \
      {*}[trunk_first [lmap net $nets {$net getName}]]
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 0
  }
  return [dict keys $mended]
}

# SNAPSHOTS
# A net's wire is told by its length, shape count and box.
proc eco_wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco_wires {} {
  set wires {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set wires [$net getName] [eco_wire_state $net]
    }
  }
  return $wires
}

proc eco_rewired {before} {
  set count 0
  dict for {name wire} [eco_wires] {
    if {![dict exists $before $name] || [dict get $before $name] ne $wire} {
      incr count
    }
  }
  return $count
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

proc eco_cells {} {
  set cells {}
  foreach inst [$::eco_block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  return $cells
}

proc eco_pins {} {
  set pins {}
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# {added {names} removed {names} resized {name {old new}} moved {names}}
proc eco_cell_changes {before after} {
  set changes {added {} removed {} resized {} moved {}}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      dict set changes resized $name [list [lindex [dict get $before $name] 0] [lindex $state 0]]
    } elseif {[dict get $before $name] ne $state} {
      dict lappend changes moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc eco_changed {changes} {
  return [expr {[llength [dict get $changes added]] + [dict size [dict get $changes resized]] +
    [llength [dict get $changes removed]] > 0}]
}

# Nets whose pins changed, and nets on cells that were added, resized or moved
proc eco_touched_nets {cells_before pins_before} {
  set touched {}
  dict for {name pins} [eco_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set changes [eco_cell_changes $cells_before [eco_cells]]
  foreach name [concat [dict get $changes added] [dict keys [dict get $changes resized]] [dict get $changes moved]] {
    foreach iterm [[$::eco_block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

# ROUNDS
# A round repairs what the last measure found, on the routed wires, routes
# again what it touched, and measures anew. Each repair step records the
# cells that it changed, so that the report gives every class its own.
proc eco_begin_round {} {
  set ::eco_round [dict create number [expr {[llength $::eco_rounds] + 1}] steps {}]
  set ::eco_round_cells [eco_cells]
  set ::eco_round_pins [eco_pins]
  set ::eco_round_wires [eco_wires]
  set ::eco_step_cells $::eco_round_cells
  eco_hold_clock_network
  global_route -start_incremental
}

proc eco_step {class} {
  set cells [eco_cells]
  dict set ::eco_round steps $class [eco_cell_changes $::eco_step_cells $cells]
  set ::eco_step_cells $cells
}

# Unchanged cells are locked for the legalizer, so that only new and resized
# cells move, and the cells that were placed before are set back after.
proc eco_legalize {cells_before} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [eco_cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of the touched nets are taken out, so that the incremental global
# route and the detailed route lay them again from their new pins.
proc eco_reroute {nets drc_report} {
  foreach name $nets {
    set net [$::eco_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 0
}

# Rerouted nets can break the antenna rules again. Each pass adds diodes,
# places them among locked cells and routes again, three passes at most. A
# pass that adds no diode ends them.
proc eco_antennas {report} {
  set passes {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count [check_antennas -report_file $report]
    if {$count == 0} {
      break
    }
    set cells [eco_cells]
    set pins [eco_pins]
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    eco_legalize $cells
    global_connect
    set nets [eco_touched_nets $cells $pins]
    eco_reroute $nets [file rootname $report]_drc.rpt
    set changes [eco_cell_changes $cells [eco_cells]]
    lappend passes [list $count $changes $nets]
    if {![eco_changed $changes]} {
      break
    }
  }
  return $passes
}

# The database is written before the next extraction, which can drop the
# router's patches. Nets whose wires a round took out itself are listed in
# eco_unrouted_nets, and are routed again with the touched ones.
proc eco_end_round {reports} {
  eco_legalize $::eco_round_cells
  eco_release_clock_network
  global_connect
  set nets [eco_touched_nets $::eco_round_cells $::eco_round_pins]
  if {[info exists ::eco_unrouted_nets]} {
    set nets [lsort -unique [concat $nets $::eco_unrouted_nets]]
    set ::eco_unrouted_nets {}
  }
  puts "eco: round [dict get $::eco_round number], [llength $nets] nets to route again"
  eco_reroute $nets $reports/eco_route_drc.rpt
  set trunks [eco_mend_trunks $reports]
  dict set ::eco_round trunks $trunks
  lappend nets {*}$trunks
  set passes [eco_antennas $reports/eco_antennas_repair.rpt]
  foreach pass $passes {
    lappend nets {*}[lindex $pass 2]
  }
  dict set ::eco_round antenna_passes $passes
  dict set ::eco_round rerouted [lsort -unique $nets]
  dict set ::eco_round moved [eco_moved_count $::eco_round_cells [eco_cells]]
  dict set ::eco_round rewired [eco_rewired $::eco_round_wires]
  check_placement -verbose
  write_db $::env(LEVEL_BUILD)/eco.odb
  write_def $::env(LEVEL_BUILD)/eco.def
  set figures [eco_measure $reports ""]
  lappend ::eco_rounds $::eco_round
  return $figures
}

proc eco_moved_count {before after} {
  set moved 0
  dict for {name state} $before {
    if {[dict exists $after $name] && [lrange [dict get $after $name] 1 end] ne [lrange $state 1 end]} {
      incr moved
    }
  }
  return $moved
}

# A round that changed no cell and left no fewer markers, antenna nets and
# trunk nets off their rule ends the repairs, because another would do the
# same.
proc eco_progress {last now} {
  set round [lindex $::eco_rounds end]
  dict for {class changes} [dict get $round steps] {
    if {[eco_changed $changes]} {
      return 1
    }
  }
  foreach item [dict get $round antenna_passes] {
    if {[eco_changed [lindex $item 1]]} {
      return 1
    }
  }
  foreach kind {drc antennas trunks} {
    if {[dict get $now $kind] < [dict get $last $kind]} {
      return 1
    }
  }
  return 0
}

# REPORT
proc eco_format_changes {changes} {
  set added {}
  foreach name [dict get $changes added] {
    set inst [$::eco_block findInst $name]
    dict incr added [expr {$inst eq "NULL" ? "removed later" : [[$inst getMaster] getName]}]
  }
  set resized {}
  dict for {name sizes} [dict get $changes resized] {
    dict incr resized [join $sizes " -> "]
  }
  set parts {}
  if {[dict size $added] > 0} {
    lappend parts "added [llength [dict get $changes added]] ([join [lmap {master count} $added {string cat $count " " $master}] {, }])"
  }
  if {[dict size $resized] > 0} {
    lappend parts "resized [dict size [dict get $changes resized]] ([join [lmap {sizes count} $resized {string cat $count " " $sizes}] {, }])"
  }
  if {[llength [dict get $changes removed]] > 0} {
    lappend parts "removed [llength [dict get $changes removed]]"
  }
  return [join $parts "; "]
}

# Nets on the cells that one step changed, among those rerouted
proc eco_step_nets {changes rerouted} {
  set nets {}
  foreach name [concat [dict get $changes added] [dict keys [dict get $changes resized]]] {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact -sorted $rerouted [$net getName]] >= 0} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}

proc eco_class_lines {handle class} {
  set lines 0
  foreach round $::eco_rounds {
    if {![dict exists $round steps $class]} {
      continue
    }
    set changes [dict get $round steps $class]
    if {[eco_changed $changes]} {
      set text "[eco_format_changes $changes]; [eco_step_nets $changes [dict get $round rerouted]] nets rerouted"
    } else {
      set text "the repair ran and changed nothing"
    }
    puts $handle "  round [dict get $round number]: $text"
    incr lines
  }
  if {$lines == 0} {
    puts $handle "  no change"
  }
}

proc eco_timing_rows {handle before after column} {
  puts $handle [format "  %-11s %8s %9s    %8s %9s" scene before total after total]
  foreach scene $::eco_scenes {
    lassign [lrange [dict get $before timing $scene] $column [expr {$column + 1}]] was was_total
    lassign [lrange [dict get $after timing $scene] $column [expr {$column + 1}]] now now_total
    puts $handle [format "  %-11s %8.3f %9.3f    %8.3f %9.3f" $scene $was $was_total $now $now_total]
  }
}

proc eco_write_report {file level before after} {
  set handle [open $file w]
  set seconds [expr {([clock milliseconds] - $::eco_started) / 1000.0}]
  if {[llength $::eco_rounds] == 0} {
    puts $handle "ECO after routing, $level: nothing needed repair, and the database was written as it was read."
  } else {
    puts $handle "ECO after routing, $level: [llength $::eco_rounds] [expr {[llength $::eco_rounds] == 1 ? "round" : "rounds"}] of repair."
  }
  puts $handle [format "Run time after loading the database and scenes: %.1f s." $seconds]
  puts $handle ""

  foreach {class title column} {setup Setup 0 hold Hold 2} {
    set index [expr {$column / 2}]
    puts $handle "$title (worst and total negative slack, ns)"
    eco_timing_rows $handle $before $after $column
    puts $handle "  failing endpoints: [lindex [dict get $before timing endpoints] $index] before,\
      [lindex [dict get $after timing endpoints] $index] after"
    eco_class_lines $handle $class
    puts $handle ""
  }

  puts $handle "Slew, capacitance and fanout (pins over the limit, and free pins within $::eco_limit_margin% of it)"
  puts $handle [format "  %-12s %13s    %13s" "" before after]
  puts $handle [format "  %-12s %6s %6s    %6s %6s" "" over within over within]
  foreach kind {slew capacitance fanout} {
    set row {}
    foreach figures [list $before $after] {
      set limits [dict create $kind [dict get $figures limits $kind]]
      lappend row [eco_limit_count $limits all] [eco_limit_count $limits free $::eco_limit_margin]
    }
    puts $handle [format "  %-12s %6d %6d    %6d %6d" $kind {*}$row]
  }
  set kept {}
  dict for {kind pins} [dict get $after limits] {
    dict for {pin figures} $pins {
      lassign $figures value limit held
      if {$held && $value > $limit} {
        lappend kept "$pin ($kind $value of $limit)"
      }
    }
  }
  if {[llength $kept] > 0} {
    puts $handle "  left on the clock network or on kept cells, which this stage does not change: [join $kept {, }]"
  }
  eco_class_lines $handle design
  puts $handle ""

  puts $handle "Antennas (violating nets by check_antennas)"
  puts $handle "  [dict get $before antennas] before, [dict get $after antennas] after"
  set passes 0
  foreach round $::eco_rounds {
    set pass 0
    foreach item [dict get $round antenna_passes] {
      lassign $item count changes nets
      set text [expr {[eco_changed $changes] ? [eco_format_changes $changes] : "no diode added"}]
      puts $handle "  round [dict get $round number], pass [incr pass]: $count nets; $text; [llength $nets] nets rerouted"
      incr passes
    }
    if {[dict exists $round partition_diodes] && [dict get $round partition_diodes] > 0} {
      puts $handle "  round [dict get $round number]: [dict get $round partition_diodes] diodes beside new drivers and\
        gates on the partitions' nets"
    }
  }
  if {$passes == 0 && [dict get $before antennas] > [dict get $after antennas]} {
    puts $handle "  no repair pass: the router's own cure mended them on the rerouted nets"
  } elseif {$passes == 0 && [llength $::eco_rounds] == 0} {
    puts $handle "  no change"
  }
  puts $handle ""

  puts $handle "DRC (markers of the router's check)"
  puts $handle "  [dict get $before drc] before, [dict get $after drc] after"
  foreach round $::eco_rounds {
    puts $handle "  round [dict get $round number]: nets taken up for routing [llength [dict get $round rerouted]],\
      nets whose wires changed [dict get $round rewired], cells moved by legalization [dict get $round moved]"
  }
  if {[llength $::eco_rounds] == 0} {
    puts $handle "  no change"
  }
  puts $handle ""

  set moved 0
  dict for {name wire} [eco_trunk_wires $::eco_trunk_names] {
    if {[dict get $::eco_trunk_before $name] ne $wire} {
      incr moved
    }
  }
  puts $handle "Clock trunks (nets off Metal5 and TopMetal1 or narrow, away from pins)"
  puts $handle "  [dict get $before trunks] before, [dict get $after trunks] after, of [llength $::eco_trunk_names] trunk nets"
  foreach round $::eco_rounds {
    if {[llength [dict get $round trunks]] > 0} {
      puts $handle "  round [dict get $round number]: trunk nets routed again [llength [dict get $round trunks]]"
    }
  }
  puts $handle "  trunk nets whose wires changed in all: $moved"
  close $handle
}

# BEFORE AND AFTER
proc eco_before {reports clocks trunk_names} {
  eco_find_clock_network $clocks
  set ::eco_trunk_names $trunk_names
  set ::eco_trunk_before [eco_trunk_wires $trunk_names]
  return [eco_measure $reports _before]
}

# An unchanged database is written as it was read, with the figures from
# before.
proc eco_after {reports level before after} {
  if {[llength $::eco_rounds] == 0} {
    write_db $::env(LEVEL_BUILD)/eco.odb
    write_def $::env(LEVEL_BUILD)/eco.def
  }
  foreach scene $::eco_scenes {
    lassign [dict get $after timing $scene] setup tns hold
    puts [format "eco: %-10s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene $setup $tns $hold]
  }
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/eco_setup.rpt
  report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/eco_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
  eco_write_report $reports/eco.rpt $level $before $after
  puts "eco: [dict get $after drc] DRC markers and [dict get $after antennas] antenna nets left, report in $reports/eco.rpt"
  if {[dict get $after drc] > 0} {
    error "eco: [dict get $after drc] DRC markers left"
  }
}
