read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(TRUNK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set trunk_layers {Metal5 TopMetal1}

# A wire of another layer, or a narrow one, counts as pin access if it lies
# wholly within two rows of a pin of its net, since the router steps aside
# on Metal2 to Metal4 on the way up from a pin. A port's access also reaches
# across the margin between the die's edge and the core. Shapes under 1 um
# on the trunk layers are the router's patches at bends, not wires.
set access_reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set patch_length $dbu
set core [$block getCoreArea]
set die [$block getDieArea]
set port_reach [expr {$access_reach + max([$core xMin] - [$die xMin], [$core yMin] - [$die yMin])}]

# TRUNK NETS
# The trunk is every net of the clock network that reaches no register or
# macro clock pin. The network runs through buffers and clock gates.
proc clock_cell {master} {
  return [expr {[regexp {^sg13g2_(buf|dlygate)} $master] || $master eq "sg13g2_slgcp_1"}]
}

proc network {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![clock_cell $master]} {
      continue
    }
    set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[network [$output getNet]]
    }
  }
  return $found
}

# An antenna diode on a trunk is no sink, so it does not make the net a leaf.
proc is_trunk {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_antenna* $master]} {
      continue
    }
    if {[$iterm isInputSignal] && ![clock_cell $master]} {
      return 0
    }
  }
  return 1
}

set root [$block findBTerm $::env(TRUNK_CLOCK)]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  puts "FAIL trunk: no clock port $::env(TRUNK_CLOCK)"
  exit 1
}
set trunk {}
foreach net [network [$root getNet]] {
  if {[is_trunk $net]} {
    lappend trunk $net
  }
}
if {[llength $trunk] == 0} {
  puts "FAIL trunk: the clock $::env(TRUNK_CLOCK) has no net above the leaf level"
  exit 1
}

# MINIMUM WIDTHS
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set least([$layer getName]) [$layer getWidth]
  }
}

proc within {box pin reach} {
  return [expr {[$box xMin] >= [$pin xMin] - $reach && [$box xMax] <= [$pin xMax] + $reach &&
    [$box yMin] >= [$pin yMin] - $reach && [$box yMax] <= [$pin yMax] + $reach}]
}

proc near_pin {net box} {
  global access_reach port_reach
  foreach iterm [$net getITerms] {
    if {[within $box [$iterm getBBox] $access_reach]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[within $box [$bterm getBBox] $port_reach]} {
      return 1
    }
  }
  return 0
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# SEGMENTS
set header [format "%-48s %-14s %10s %10s %10s %10s %8s  %s" net layer x0 y0 x1 y1 width verdict]
set wires [list $header]
set access [list $header]
set faults 0
set lengths {}
foreach net $trunk {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend wires [format "%-48s %-14s %10s %10s %10s %10s %8s  %s" $name - - - - - - "FAIL unrouted"]
    incr faults
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [$shape getBox]
      set width [expr {min([$box dx], [$box dy])}]
      set length [expr {max([$box dx], [$box dy])}]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [$via getName]
        set verdict [expr {[near_pin $net $box] ? "access" : "via"}]
      } else {
        set layer [[$shape getTechLayer] getName]
        set trunk_layer [expr {$layer in $trunk_layers}]
        if {$trunk_layer && $width >= 2 * $least($layer)} {
          set verdict ok
          dict incr lengths $layer $length
        } elseif {[near_pin $net $box]} {
          set verdict access
        } elseif {$trunk_layer && $length < $patch_length} {
          set verdict patch
        } else {
          set verdict [expr {$trunk_layer ? "FAIL narrow" : "FAIL layer"}]
          incr faults
        }
      }
      set line [format "%-48s %-14s %10s %10s %10s %10s %8s  %s" $name $layer \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [microns $width] $verdict]
      if {$verdict eq "access"} {
        lappend access $line
      } else {
        lappend wires $line
      }
    }
  }
}

set report [open $::env(TRUNK_REPORT) w]
puts $report "TRUNK WIRES"
puts $report [join $wires \n]
puts $report "\nPIN ACCESS"
puts $report [join $access \n]
close $report

puts "trunk: [llength $trunk] nets, [expr {[llength $wires] - 1}] wires, vias and patches, [expr {[llength $access] - 1}] pin-access shapes"
dict for {layer length} $lengths {
  puts "trunk: $layer [microns $length] um at twice the minimum width or more"
}
if {$faults > 0} {
  puts "FAIL trunk: $faults wires off Metal5 and TopMetal1 or narrower than twice the minimum, see $::env(TRUNK_REPORT)"
  exit 1
}
puts "PASS trunk: every trunk wire away from pins is on Metal5 or TopMetal1 at twice the minimum width"
