# RELEASED PIN WIRES
# The chip reads each pin's antenna figures from the block's abstract, and
# they follow the wires and the first cells that a port net reaches. The
# clock tree stage puts release 1.1's first cells back (restore_first_cells),
# the route stage its diodes beside them (restore_first_diodes), and the ECO
# stage gives every port net whose cells stand as release 1.1 placed them
# (master, place, orientation and pin) release 1.1's wires back, as fixed
# wiring that the router keeps (restore_pin_wires); the nets that the router
# had laid across them are laid again by the detailed router.
# flow/dcb/pin_wires.py wrote the list from that layout. The caller has the
# block in block.
source flow/dcb/released_pin_wires.tcl

proc released_pin_entry {name} {
  global released_pin_wires
  foreach entry $released_pin_wires {
    if {[lindex $entry 0] eq $name} {
      return $entry
    }
  }
  error "pin wires: no released entry for $name"
}

proc place_released_cell {inst cell} {
  lassign $cell pin master x y orient
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch $kept
}

# Connects a pin to a net, with the kept state of the cell and of both nets
# lifted for the change and put back after it.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch] [expr {$old eq "NULL" ? 0 : [$old isDoNotTouch]}]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $kept 2]
  }
}

# The port nets given are rebuilt to release 1.1's first cells, with the
# function kept:
# - a mux that release 1.1 selected from the port directly, told by the net
#   at its A0, takes its select from the port again;
# - a single buffer that the port alone drives (a clock tree's first buffer)
#   takes release 1.1's master and place;
# - otherwise release 1.1's buffer or inverter is added at its place and
#   drives the port's other loads, an inverter through a second one.
# Cells are placed FIRM; the caller legalizes. Returns the cells touched.
proc restore_first_cells {names} {
  global block
  set touched {}
  foreach name $names {
    lassign [released_pin_entry $name] - - cells
    set net [[$block findBTerm $name] getNet]
    set gateway {}
    foreach cell $cells {
      lassign $cell pin master x y orient a0
      if {$master eq "sg13g2_antennanp"} {
        continue
      }
      if {$a0 eq ""} {
        if {$gateway ne ""} {
          error "pin wires: $name has two released cells without a mux input"
        }
        set gateway $cell
        continue
      }
      set mux ""
      foreach iterm [[$block findNet $a0] getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
          set mux [$iterm getInst]
        }
      }
      if {$mux eq ""} {
        error "pin wires: no mux with $a0 at A0 for $name"
      }
      set select [$mux findITerm S]
      if {[$select getNet] ne $net} {
        move_load $select $net
      }
      place_released_cell $mux $cell
      lappend touched [$mux getName]
    }
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $touched &&
          [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend others $iterm
      }
    }
    if {$gateway eq ""} {
      if {[llength $others] > 0} {
        error "pin wires: $name reaches [llength $others] cells that release 1.1 did not"
      }
      continue
    }
    lassign $gateway pin master x y orient
    set only [lindex $others 0]
    if {[llength $others] == 1 && [regexp {^sg13g2_buf_} [[[$only getInst] getMaster] getName]] &&
        [regexp {^sg13g2_buf_} $master] && [[$only getMTerm] getName] eq $pin} {
      place_released_cell [$only getInst] $gateway
      lappend touched [[$only getInst] getName]
      continue
    }
    set lib_cell [[ord::get_db] findMaster $master]
    set first [odb::dbInst_create $block $lib_cell ${name}_released]
    place_released_cell $first $gateway
    lappend touched [$first getName]
    move_load [$first findITerm $pin] $net
    set output [expr {[regexp {^sg13g2_inv_} $master] ? "Y" : "X"}]
    # Net names stay apart from cell names, which share one name space.
    set inner [odb::dbNet_create $block ${name}_released_$output]
    [$first findITerm $output] connect $inner
    if {$output eq "Y"} {
      set second [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] ${name}_polarity]
      $second setLocation $x $y
      $second setPlacementStatus PLACED
      lappend touched [$second getName]
      [$second findITerm A] connect $inner
      set inner [odb::dbNet_create $block ${name}_polarity_Y]
      [$second findITerm Y] connect $inner
    }
    foreach iterm $others {
      move_load $iterm $inner
    }
  }
  return $touched
}

# The port nets whose cells, diodes left aside, are not release 1.1's.
proc differing_first_cells {} {
  global block released_pin_wires
  set names {}
  foreach entry $released_pin_wires {
    lassign $entry name - cells
    set released {}
    foreach cell $cells {
      if {[lindex $cell 1] ne "sg13g2_antennanp"} {
        lappend released [lrange $cell 0 4]
      }
    }
    set now {}
    foreach cell [pin_net_cells [$block findNet $name]] {
      if {[lindex $cell 1] ne "sg13g2_antennanp"} {
        lappend now $cell
      }
    }
    if {[lsort $released] ne $now} {
      lappend names $name
    }
  }
  return $names
}

# The port nets whose release 1.1 cells include diodes.
proc released_diode_nets {} {
  global released_pin_wires
  set names {}
  foreach entry $released_pin_wires {
    if {[string match *sg13g2_antennanp* [lindex $entry 2]]} {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# The diodes on the port nets given go to release 1.1's places, FIRM.
proc restore_first_diodes {names} {
  global block
  set placed 0
  foreach name $names {
    lassign [released_pin_entry $name] - - cells
    set diodes {}
    foreach cell $cells {
      if {[lindex $cell 1] eq "sg13g2_antennanp"} {
        lappend diodes $cell
      }
    }
    set insts {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend insts [$iterm getInst]
      }
    }
    if {[llength $insts] != [llength $diodes]} {
      error "pin wires: $name has [llength $insts] diodes, release 1.1 had [llength $diodes]"
    }
    foreach inst $insts cell $diodes {
      place_released_cell $inst $cell
      incr placed
    }
  }
  return $placed
}

proc pin_net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend cells [list [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}

# Returns the nets given their wires back and the nets whose cells differ.
proc restore_pin_wires {} {
  global block released_pin_wires
  set tech [ord::get_db_tech]
  set restored {}
  set differ {}
  foreach entry $released_pin_wires {
    lassign $entry name rule cells paths
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "pin wires: no net $name"
    }
    if {[pin_net_cells $net] ne [lsort [lmap cell $cells {lrange $cell 0 4}]]} {
      lappend differ $name
      continue
    }
    set ndr [expr {$rule eq "" ? "NULL" : [$block findNonDefaultRule $rule]}]
    if {$rule ne "" && $ndr eq "NULL"} {
      error "pin wires: no rule $rule for $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign $path layer_name taper elements
      set layer [$tech findLayer $layer_name]
      if {$ndr ne "NULL" && !$taper} {
        $encoder newPath $layer FIXED [$ndr getLayerRule $layer]
      } else {
        $encoder newPath $layer FIXED
      }
      foreach element $elements {
        switch [lindex $element 0] {
          p {
            $encoder addPoint {*}[lrange $element 1 end]
          }
          v {
            set via [$tech findVia [lindex $element 1]]
            if {$via eq "NULL"} {
              error "pin wires: no via [lindex $element 1] for $name"
            }
            $encoder addTechVia $via
          }
          r {
            $encoder addRect {*}[lrange $element 1 end]
          }
        }
      }
    }
    $encoder end
    lappend restored $name
  }
  return [list $restored $differ]
}

# A cell that the new placement put under a fixed wire can leave its pin
# without access, which the router cannot mend. The cells of the other net
# at each marker that touches a restored net are moved aside: the sites under
# the marker are filled for a legalization in which every other cell is
# locked, and the moved cells' nets are routed again, three passes at most.
# Returns the cells moved.
proc read_markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set nets {}
    foreach {- net} [regexp -all -inline {net:(\S+)} $sources] {
      lappend nets $net
    }
    lappend markers [list $nets $x1 $y1 $x2 $y2]
  }
  return $markers
}

proc clear_pin_wire_conflicts {report restored} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set filler [[ord::get_db] findMaster sg13g2_fill_1]
  set moved {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set movers {}
    set fills {}
    foreach marker [read_markers $report] {
      lassign $marker nets x1 y1 x2 y2
      set box [list [expr {round($x1 * $dbu) - $site}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu) + $site}] [expr {round($y2 * $dbu)}]]
      set touches 0
      foreach name $nets {
        if {$name in $restored} {
          set touches 1
        }
      }
      if {!$touches} {
        continue
      }
      foreach name $nets {
        if {$name in $restored} {
          continue
        }
        foreach iterm [[$block findNet $name] getITerms] {
          set inst [$iterm getInst]
          set bbox [$inst getBBox]
          if {[$inst getPlacementStatus] ne "PLACED" || [$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] ||
              [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} {
            continue
          }
          dict set movers [$inst getName] $inst
          # The row of the cell is filled under the marker.
          for {set x [expr {[lindex $box 0] / $site * $site}]} {$x < [lindex $box 2]} {incr x $site} {
            set fill [odb::dbInst_create $block $filler pin_wire_fill_[llength $fills]]
            $fill setLocation $x [$bbox yMin]
            $fill setPlacementStatus FIRM
            lappend fills $fill
          }
        }
      }
    }
    if {[dict size $movers] == 0} {
      break
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movers [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach fill $fills {
      odb::dbInst_destroy $fill
    }
    dict for {name inst} $movers {
      lappend moved $name
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [$net getName] ni $restored} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 0
  }
  return $moved
}
