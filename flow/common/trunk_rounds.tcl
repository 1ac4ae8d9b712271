# TRUNK RUNS
# The detailed router keeps to a net's layers and rule only where that comes
# cheap. On a few trunk nets it takes Metal4 for a short upright run,
# TopMetal2 to bridge an antenna, or the plain width where the rule's spacing
# is tight beside a strap. A net with such a run farther than two rows from a
# pin of its net (a port's reach includes the die's margin) is routed again.
# For that pass its runs off the trunk's layers are blocked on those layers,
# and its narrow runs on their own layer, so that the router takes another
# track. A net that comes back gets its blockages half a micron wider each
# time, because the router otherwise puts the same short jog one track aside.
# Wide blockages from the first round on made things worse: they cut into pin
# access and pushed whole trunks down to Metal3 and Metal4. In the blocked
# pass the trunk nets go first where the router can be told so (trunk_first,
# from the trunk hook), because with timing it picked their layers by slack
# and left a long trunk on Metal3 in the strip, whose Metal5 tracks the signal
# wires had filled. A plain pass then mends what the blockages left. The rounds go on until no such run is left,
# twenty at most, after which the trunk report names what remains. The caller
# gives trunk_net_names.
if {[info commands trunk_first] eq ""} {
  proc trunk_first {names} {
    return {}
  }
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pin_reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set die [$block getDieArea]
set port_reach [expr {$pin_reach + max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin])}]
set trunk_layers [list [$tech findLayer Metal5] [$tech findLayer TopMetal1]]

set off_layers {}
foreach layer {Metal2 Metal3 Metal4 TopMetal2} {
  if {[$tech findLayer $layer] ne "NULL"} {
    lappend off_layers [$tech findLayer $layer]
  }
}

proc near_pin {net box} {
  global pin_reach port_reach
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set reach [expr {[string match *dbBTerm* $term] ? $port_reach : $pin_reach}]
    set pin [$term getBBox]
    if {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
        [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach} {
      return 1
    }
  }
  return 0
}

set attempts {}
for {set round 1} {1} {incr round} {
  set runs {}
  set narrow {}
  set nets {}
  foreach name $trunk_net_names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set found 0
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia] || [near_pin $net [$shape getBox]]} {
          continue
        }
        set box [$shape getBox]
        set grown [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
          [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
        if {[$shape getTechLayer] ni $trunk_layers} {
          set margin [expr {[dict exists $attempts $name] ? [dict get $attempts $name] * $dbu / 2 : 1}]
          lappend runs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
          set found 1
        } elseif {min([$box dx], [$box dy]) < 2 * [[$shape getTechLayer] getWidth] && max([$box dx], [$box dy]) >= $dbu} {
          lappend narrow [list [$shape getTechLayer] $grown]
          set found 1
        }
      }
    }
    if {$found} {
      lappend nets $net
      dict incr attempts $name
    }
  }
  puts "route: trunk round $round, [llength $runs] runs off the trunk's layers and [llength $narrow] narrow ones on [llength $nets] nets"
  if {[llength $nets] == 0 || $round > 20} {
    break
  }
  set blockages {}
  foreach run $runs {
    foreach layer $off_layers {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$run]
    }
  }
  foreach piece $narrow {
    lassign $piece layer run
    lappend blockages [odb::dbObstruction_create $block $layer {*}$run]
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $reports/route_trunk_drc.rpt -droute_end_iter 64 -verbose 0 \
    {*}[trunk_first [lmap net $nets {$net getName}]]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 0
}
