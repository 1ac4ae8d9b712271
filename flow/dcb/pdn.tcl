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

# Every channel gets one strap in its middle, the supplies in turn, so that
# both reach the north band and the TopMetal2 straps over the partitions from
# the strip. The regular pattern's straps over the channels are cut back below.
# A regular strap that reaches into a channel keeps the grid from adding
# another beside it, so the channel's strap keeps clear of those.
set regular {}
for {set index 0} {$strap_offset + $index * $strap_pitch / 2 < $core_width} {incr index} {
  lappend regular [expr {$core_lx + $strap_offset + $index * $strap_pitch / 2}]
}
set channel_straps {}
set channel_nets {}
foreach channel $channels net {VSS VDD VSS VDD VSS} {
  if {$channel eq ""} {
    break
  }
  set x [free_place [list $channel] $regular $strap_width $strap_spacing $strap_spacing]
  if {$x eq ""} {
    error "pdn: the channel at x [format %.2f [lindex $channel 0]] um has no room for a strap"
  }
  add_pdn_stripe -grid block -layer TopMetal1 -width $strap_width -pitch $core_width -offset [expr {$x - $core_lx}] \
    -number_of_straps 1 -nets $net
  lappend channel_straps $x
  lappend channel_nets $net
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

# The channel straps serve the north band and the TopMetal2 straps over the
# partitions. In the strip they would stand off the regular strap pattern and
# take the trunk tracks beside them, so each stops at the first TopMetal2 strap
# of its supply below the partitions, which joins it to the strip's grid, and
# its pieces and vias below that are taken out again.
set partition_bottom [expr {round($core_uy * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcol"} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
  }
}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach x $channel_straps net $channel_nets {
  set low [expr {round(($x - $strap_width / 2) * $dbu)}]
  set high [expr {round(($x + $strap_width / 2) * $dbu)}]
  set stop 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer && [$sbox yMax] < $partition_bottom} {
        set stop [expr {max($stop, [$sbox yMin])}]
      }
    }
  }
  set trimmed 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $low || [$sbox xMax] > $high || [$sbox yMin] >= $stop} {
        continue
      }
      if {![$sbox isVia] && [$sbox yMax] > $stop} {
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $stop [$sbox xMax] [$sbox yMax] STRIPE
      }
      odb::dbSBox_destroy $sbox
      incr trimmed
    }
  }
  puts "pdn: channel strap at x [format %.2f $x] um starts at y [format %.2f [expr {$stop / double($dbu)}]] um, $trimmed shapes below taken out"
}

# The strip's TopMetal1 straps must stop at the partitions' halo, where the
# partitions' own straps are the supply pins and their clock spines run on
# TopMetal1 beneath. The grid does not clip them there, so whatever of them
# reaches into a partition's halo, the channels included, is cut back by
# script, with the vias on the cut pieces. The channel straps stay, and so do
# the vias onto the partitions' own straps, which lie elsewhere.
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set halo_dbu [expr {round(10.0 * $dbu)}]
set north_halo_dbu [expr {round($north_halo * $dbu)}]
set cut 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcol"} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_dbu}]
  set ly [expr {[$box yMin] - $halo_dbu}]
  set ux [expr {[$box xMax] + $halo_dbu}]
  set uy [expr {[$box yMax] + $north_halo_dbu}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      set straps {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $strap_layer && [$sbox xMax] > $lx && [$sbox xMin] < $ux
            && [$sbox yMax] > $ly && [$sbox yMin] < $uy
            && [lsearch -exact $channel_straps [expr {round(([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu * 100) / 100.0}]] < 0} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          if {[$sbox yMin] < $ly} {
            odb::dbSBox_create $swire $strap_layer [$sbox xMin] [$sbox yMin] [$sbox xMax] $ly STRIPE
          }
          if {[$sbox yMax] > $uy} {
            odb::dbSBox_create $swire $strap_layer [$sbox xMin] $uy [$sbox xMax] [$sbox yMax] STRIPE
          }
          odb::dbSBox_destroy $sbox
          incr cut
        }
      }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox yMax] <= $ly || [$sbox yMin] >= $uy} {
          continue
        }
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {[$sbox xMin] >= $sx0 && [$sbox xMax] <= $sx1 && [$sbox yMin] >= $ly && [$sbox yMax] <= $uy} {
            odb::dbSBox_destroy $sbox
            break
          }
        }
      }
    }
  }
}
puts "pdn: $cut TopMetal1 straps of the strip cut back at the partitions' halo"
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
