source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/common/timing.tcl
source flow/common/scan_cells.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# AREA
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE"} {
      set site $candidate
    }
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}
if {[llength $macros] != 2} {
  error "floorplan: expected the two queue macros, found [llength $macros]"
}

# CORE SIZE
# The clock tree, timing repair, hold buffers and port buffers grew the cells
# by 9.1% from the scan netlist to the routed layout in the first full pass,
# and the core is sized with that growth in place. The partition is planned at
# 53%, a point denser than the block, because the block's channels, north band
# and keep-out hold no cells and the four partitions must make up for them.
set routed_growth 1.091
set utilization 0.53
set aspect 2.92
set planned_area [expr {($cell_area + $scan_growth) * $routed_growth}]
set core_area [expr {($planned_area + $macro_area) / $utilization}]
set sites [expr {round(sqrt($core_area / $aspect) / $site_width)}]
set rows [expr {int(ceil($core_area / ($sites * $site_width) / $row_height))}]
puts "floorplan: sized core $sites sites by $rows rows"

# From release 1.3 the outline is release 1.1's, which the chip has placed,
# whatever the sizing above gives for the cells of the day.
set sites 1251
set rows 464
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts "floorplan: planned utilization on the frozen core [format %.1f [expr {100 * ($planned_area + $macro_area) / ($core_width * $core_height)}]]%"

puts "floorplan: synthesized cells  [format %10.0f $cell_area] um2"
puts "floorplan: scan growth        [format %10.0f $scan_growth] um2 ($flops flops)"
puts "floorplan: with routed growth [format %10.0f $planned_area] um2 (x $routed_growth)"
puts "floorplan: macros             [format %10.0f $macro_area] um2"
puts "floorplan: core at [expr {round($utilization * 100)}]%         [format %10.0f $core_area] um2"
puts "floorplan: core $sites sites by $rows rows, [format %.2f $core_width] x [format %.2f $core_height] um (1 by [format %.2f [expr {$core_height / $core_width}]])"

# DIE
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list [format %.3f $margin_x] [format %.3f $margin_y] \
    [format %.3f [expr {$margin_x + $core_width}]] [format %.3f [expr {$margin_y + $core_height}]]]

# The kit's cells sit on a 0.48 um grid across and 0.42 um rows of tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# MACROS
# Both queue banks stand rotated against the side walls at the south end,
# each turned so that its pin edge faces the channel between them.
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  set bbox [$inst getBBox]
  set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
foreach inst $macros wall {west east} {
  set facing [expr {$wall eq "west" ? "east" : "west"}]
  set chosen ""
  foreach orient {R90 R270} {
    $inst setOrient $orient
    $inst setLocation 0 0
    if {[pin_side $inst] eq $facing} {
      set chosen $orient
      break
    }
  }
  if {$chosen eq ""} {
    error "floorplan: [$inst getName] has no rotation with its pins facing $facing"
  }
  set width [[$inst getBBox] getDX]
  set x [expr {$wall eq "west" ? $core_lx : $core_ux - $width}]
  $inst setLocation $x $core_ly
  $inst setPlacementStatus FIRM   ;# written as FIXED
  puts "floorplan: macro [$inst getName] $chosen at ([expr {$x / double($dbu)}], [expr {$core_ly / double($dbu)}]), pins facing $facing"
}

# Rows stop 30 um short of the pin edges, which leaves the macro pins their
# escape routes, and 10 um short of the north edges. The kit needs no well
# taps, so cutting the rows is all that the macros ask of them.
set halo_x 30
set halo_y 10
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set west_box [[lindex $macros 0] getBBox]
set east_box [[lindex $macros 1] getBBox]
set channel [expr {([$east_box xMin] - [$west_box xMax]) / double($dbu) - 2 * $halo_x}]
puts "floorplan: channel between the macros [format %.1f $channel] um"

# GROUP BANDS
# The placer scatters the cell groups by itself, so each group gets a band of
# its own above the macros for the first placement, group 0 at the north. The
# column end and the drain priority fill the channel between the macros.
set bands_bottom [expr {max([$west_box yMax], [$east_box yMax]) + $halo_y * $dbu}]
set band_height [expr {($core_uy - $bands_bottom) / 8}]
set band_members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^g_group\\?\[(\d+)\\?\]} [$inst getName] -> group]} {
    dict lappend band_members $group $inst
  }
}
dict for {group members} $band_members {
  set top [expr {$core_uy - $group * $band_height}]
  set region [odb::dbRegion_create $block "group$group"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $core_lx [expr {$top - $band_height}] $core_ux $top
  set cluster [odb::dbGroup_create $region "group$group"]
  foreach inst $members {
    $cluster addInst $inst
  }
  puts "floorplan: group $group band [format %.1f [expr {($top - $band_height) / double($dbu)}]] to [format %.1f [expr {$top / double($dbu)}]] um, [llength $members] cells"
}

# PINS
# disc_i runs west to east along the north edge in bit order.
set disc_count [llength [get_ports disc_i*]]
for {set bit 0} {$bit < $disc_count} {incr bit} {
  set x [expr {$margin_x + ($bit + 0.5) * $core_width / $disc_count}]
  set x [expr {round($x / 0.48) * 0.48}]
  place_pin -pin_name "disc_i\[$bit\]" -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
}

# Everything else enters from the south, between the two macros, with the
# clock in the middle.
set south_west [expr {[$west_box xMax] / double($dbu) + 5}]
set south_east [expr {[$east_box xMin] / double($dbu) - 5}]
set middle [expr {round(($south_west + $south_east) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk_core -layer Metal4 -location [list $middle 0] -force_to_die_boundary

set south_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match disc_i* $name] && $name ne "clk_core"} {
    lappend south_pins $name
  }
}
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_west-$south_east
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}

# SCAN
source flow/common/scan_swap.tcl

write_db $::env(LEVEL_BUILD)/floorplan.odb
write_def $::env(LEVEL_BUILD)/floorplan.def
