source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/floorplan.odb

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BLOCK GRID
# The TopMetal2 straps are the block's supply pins. At 4 um they stay under
# the 5 um width from which TopMetal2 needs 5 um of space beside long runs.
# Metal1 and TopMetal1 serve the strip and the north band alone, as the
# partitions' own grids keep them off the partitions.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
set strap_width 2.2
set strap_pitch 45.6
set strap_offset 11.4
set top_width 4.0
set top_pitch 60.0
set top_offset 10.0
add_pdn_stripe -grid block -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -starts_with GROUND
add_pdn_stripe -grid block -layer TopMetal2 -width $top_width -pitch $top_pitch -offset $top_offset -starts_with GROUND
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

# NORTH BAND
# The rows above the partitions reach the rest of the grid only through the
# channels between them, and their TopMetal1 straps are short. Each supply
# needs a TopMetal1 strap up a channel and a TopMetal2 strap across the band.
# The regular patterns give one only where they happen to fall, so a supply
# without one gets a strap of its own in the free place farthest from other
# metal. Beside another strap it keeps twice the layer's spacing, which the
# vias onto the straps need. The grid check below fails if the band is still
# cut off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set strap_spacing [expr {[[[ord::get_db_tech] findLayer TopMetal1] getSpacing] / double($dbu)}]
set top_spacing [expr {[[[ord::get_db_tech] findLayer TopMetal2] getSpacing] / double($dbu)}]

# Centre of a strap in one of the spans {low high}, farthest from the span's
# ends and from the straps already there, or "" where none fits
proc free_place {spans taken width end_gap spacing} {
  set best ""
  foreach span $spans {
    lassign $span low high
    for {set x [expr {$low + $width / 2 + $end_gap}]} {$x <= $high - $width / 2 - $end_gap} {set x [expr {$x + 0.01}]} {
      set room [expr {min($x - $low, $high - $x) - $width / 2 - $end_gap}]
      foreach other $taken {
        set room [expr {min($room, abs($x - $other) - $width - 2 * $spacing)}]
      }
      if {$room >= 0 && ($best eq "" || $room > [lindex $best 1])} {
        set best [list [expr {round($x * 100) / 100.0}] $room]
      }
    }
  }
  return [lindex $best 0]
}

set edges {}
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcol"} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set partition_top [expr {max($partition_top, [$box yMax] / double($dbu))}]
  }
}
set edges [lsort -real -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  lappend channels [list [lindex $left 1] [lindex $right 0]]
}

# The partitions' grid keeps the band's TopMetal1 straps at twice the layer's
# spacing from the partitions' north edge, so that they reach far enough down
# for a TopMetal2 strap of each supply.
set north_halo [expr {2 * $strap_spacing}]

# The grid takes a strap only where its offset plus its width stays inside the
# core, so a TopMetal2 strap's centre keeps half a width more from the top.
set top_band [list [list [expr {$partition_top + $north_halo}] [expr {$core_uy - $top_width / 2}]]]

set taken {}
set served {}
set channel_straps {}
for {set index 0} {$strap_offset + $index * $strap_pitch / 2 < $core_width} {incr index} {
  set x [expr {$core_lx + $strap_offset + $index * $strap_pitch / 2}]
  foreach channel $channels {
    lassign $channel low high
    if {$x + $strap_width / 2 > $low && $x - $strap_width / 2 < $high} {
      lappend taken $x
      dict set served [expr {$index % 2 ? "VDD" : "VSS"}] 1
    }
  }
}
foreach net {VDD VSS} {
  if {[dict exists $served $net]} {
    continue
  }
  set x [free_place $channels $taken $strap_width $strap_spacing $strap_spacing]
  if {$x eq ""} {
    error "pdn: no channel has room for a $net strap to the north band"
  }
  add_pdn_stripe -grid block -layer TopMetal1 -width $strap_width -pitch $core_width -offset [expr {$x - $core_lx}] \
    -number_of_straps 1 -nets $net
  lappend taken $x
  lappend channel_straps $x
  puts "pdn: $net TopMetal1 strap up the channel at x [format %.2f $x] um"
}

lassign [lindex $top_band 0] band_low band_high
set taken {}
set served {}
for {set index 0} {$top_offset + $index * $top_pitch / 2 < $core_height} {incr index} {
  set y [expr {$core_ly + $top_offset + $index * $top_pitch / 2}]
  if {$y + $top_width / 2 > $band_low - $top_width && $y - $top_width / 2 < $band_high + $top_width} {
    lappend taken $y
  }
  if {$y - $top_width / 2 >= $band_low && $y + $top_width / 2 <= $band_high} {
    dict set served [expr {$index % 2 ? "VDD" : "VSS"}] 1
  }
}

# Where both supplies need a strap, the first leaves room above it for the
# second, since one in the middle of the band would shut the other out.
set missing [lmap net {VDD VSS} {expr {[dict exists $served $net] ? [continue] : $net}}]
foreach net $missing {
  set spans $top_band
  if {[llength $missing] == 2 && $net eq [lindex $missing 0]} {
    set spans [list [list $band_low [expr {$band_high - $top_width - 2 * $top_spacing}]]]
  }
  set y [free_place $spans $taken $top_width 0.0 $top_spacing]
  if {$y eq ""} {
    error "pdn: the north band has no room for a $net TopMetal2 strap"
  }
  add_pdn_stripe -grid block -layer TopMetal2 -width $top_width -pitch $core_height -offset [expr {$y - $core_ly}] \
    -number_of_straps 1 -nets $net
  lappend taken $y
  puts "pdn: $net TopMetal2 strap across the north band at y [format %.2f $y] um"
}

# PARTITIONS
# The partitions' TopMetal1 straps are their supply pins, joined from the
# TopMetal2 straps that cross them. The halo matches the rows' and also clears
# the channels, where the strip's straps would serve nothing.
define_pdn_grid -name partitions -macro -cells {^dcol$} -voltage_domains CORE -halo [list 10 10 10 $north_halo]
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# OUTPUT BUFFER MACROS
# The macros' supply pins run upright on Metal4 and are reached from Metal5
# straps of the macros' own grid. They sit midway between two rails, as in the
# partitions, and cross each macro three times for each supply. The strip's
# logic has no Metal5 straps, because the clock trunk would step under them
# on Metal4 wherever it turns upright.
define_pdn_grid -name output_buffer -macro -cells {^RM_IHPSG13_1P_} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid output_buffer -layer Metal5 -width 2.2 -pitch 37.8 -offset 1.89
add_pdn_connect -grid output_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid output_buffer -layers {Metal5 TopMetal1}

pdngen -failed_via_report $::env(LEVEL_BUILD)/reports/pdn_failed_vias.rpt

# The channel straps serve the north band, and the TopMetal2 straps that cross
# the channels join them to the rest of the grid. In the strip they would stand
# off the regular strap pattern and take the trunk tracks beside them, so their
# pieces and vias below the partitions are taken out again.
set partition_bottom [expr {round($core_uy * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcol"} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
foreach x $channel_straps {
  set low [expr {round(($x - $strap_width / 2) * $dbu)}]
  set high [expr {round(($x + $strap_width / 2) * $dbu)}]
  set trimmed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMin] < $low || [$sbox xMax] > $high || [$sbox yMin] >= $partition_bottom} {
          continue
        }
        if {![$sbox isVia] && [$sbox yMax] > $partition_bottom} {
          odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $partition_bottom [$sbox xMax] [$sbox yMax] STRIPE
        }
        odb::dbSBox_destroy $sbox
        incr trimmed
      }
    }
  }
  puts "pdn: channel strap at x [format %.2f $x] um starts at the partitions, $trimmed shapes below them taken out"
}
check_power_grid -net VDD
check_power_grid -net VSS

# PARTITION TOPMETAL1
# The partitions' abstracts leave TopMetal1 open for the grid's vias onto
# their straps. The top's own wires are kept off the rest of that layer over
# the partitions, where the partitions route.
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set spacing [$strap_layer getSpacing]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcol"} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set straps {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] eq $strap_layer} {
          lappend straps [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_y + [$shape yMin]}] \
            [expr {$origin_x + [$shape xMax]}] [expr {$origin_y + [$shape yMax]}]]
        }
      }
    }
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set straps_bottom [$box yMax]
  set straps_top [$box yMin]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap lx ly ux uy
    odb::dbObstruction_create $block $strap_layer $x [$box yMin] [expr {$lx - $spacing}] [$box yMax]
    set x [expr {$ux + $spacing}]
    set straps_bottom [expr {min($straps_bottom, $ly - $spacing)}]
    set straps_top [expr {max($straps_top, $uy + $spacing)}]
  }
  odb::dbObstruction_create $block $strap_layer $x [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block $strap_layer [$box xMin] [$box yMin] [$box xMax] $straps_bottom
  odb::dbObstruction_create $block $strap_layer [$box xMin] $straps_top [$box xMax] [$box yMax]
  puts "pdn: TopMetal1 closed over [$inst getName] between [llength $straps] straps"
}

write_db $::env(LEVEL_BUILD)/pdn.odb
write_def $::env(LEVEL_BUILD)/pdn.def
