source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/common/timing.tcl
source flow/common/scan_cells.tcl
source $::env(DCOL_VIEWS)/dcol_area.tcl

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
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getName] eq "dcol"} {
    lappend partitions $inst
    continue
  }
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
if {[llength $partitions] != 4 || [llength $macros] != 2} {
  error "floorplan: expected four partitions and two output buffer macros, found [llength $partitions] and [llength $macros]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set macros [lsort -command $by_name $macros]

set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# CORE SIZE
# The four partitions fix the width, and the core's height gives the block
# 52% once the top's own cells have grown as they did in the first full pass
# (20.8% from the scan netlist to the routed layout, the north band's port
# buffers included). The partitions count with their routed contents. The
# channels, the north band and the keep-out lie inside the core, so the strip
# below the partitions is what remains of the height.
#
# The aim is 52.2%, because the die-area goal allows no less than about 51.95%
# at these areas and the routed figure must lie within half a point of 52%.
if {$partition_stage ne "final"} {
  error "floorplan: the block's outline needs the routed partition, not its $partition_stage stage"
}
set routed_growth 1.208
set utilization 0.522
set channel [expr {floor(10.0 / $site_width) * $site_width}]
set halo 10.0
set top_planned [expr {($cell_area + $scan_growth) * $routed_growth}]
set partition_planned $partition_cell_area
set block_planned [expr {$top_planned + $macro_area + 4 * ($partition_planned + $partition_macro_area)}]
set core_area [expr {$block_planned / $utilization}]
set core_width [expr {4 * $partition_width + 3 * $channel}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
puts "floorplan: sized core height $rows rows"

# From release 1.3 the outline is release 1.1's, which the chip has placed.
# The partition's frozen outline gives the width.
set rows 565
puts "floorplan: planned utilization on the frozen core [format %.1f [expr {100 * $block_planned / ($core_width * $rows * $row_height)}]]%"

# NORTH BAND
# Every disc_i port gets a buffer in a band of rows between the north edge and
# the partitions. A partition's buffers fill at most a third of the band's
# rows over it, which leaves room for the grid's vias and the ways into the
# pins, and the rows' halo from the partitions lies below them.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffer_width [expr {[$port_buffer getWidth] / double($dbu)}]
set disc_ports [llength [get_ports disc_i*]]
set north_rows [expr {int(ceil($disc_ports / [llength $partitions] * $buffer_width / ($partition_width / 3.0)))}]
set north_halo_rows [expr {int(ceil($halo / $row_height))}]
set north_height [expr {($north_rows + $north_halo_rows) * $row_height}]

set core_height [expr {$rows * $row_height}]
set strip_height [expr {$core_height - $north_height - $partition_height}]

puts "floorplan: partition outline        [format %.2f $partition_width] x [format %.2f $partition_height] um"
puts "floorplan: partition cells          [format %10.0f $partition_cell_area] um2 (from its $partition_stage stage)"
puts "floorplan: partition macros         [format %10.0f $partition_macro_area] um2"
puts "floorplan: top synthesized cells    [format %10.0f $cell_area] um2"
puts "floorplan: top scan growth          [format %10.0f $scan_growth] um2 ($flops flops)"
puts "floorplan: with routed growth       [format %10.0f $top_planned] um2 (x $routed_growth)"
puts "floorplan: top macros               [format %10.0f $macro_area] um2"
puts "floorplan: block planned          [format %10.0f $block_planned] um2"
puts "floorplan: core at [format %.1f [expr {$utilization * 100}]]%            [format %10.0f $core_area] um2"
puts "floorplan: core width               4 x [format %.2f $partition_width] + 3 x [format %.2f $channel] = [format %.2f $core_width] um"
puts "floorplan: north band               $north_rows rows for $disc_ports buffers of [format %.2f $buffer_width] um over $north_halo_rows rows of halo = [format %.2f $north_height] um"
puts "floorplan: core height              $rows rows = [format %.2f $core_height] um, north band $north_rows + $north_halo_rows rows, strip [format %.2f $strip_height] um"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um ([format %.2f [expr {$core_width / $core_height}]] by 1)"

if {$strip_height < 2 * ($macro_height + 2 * $halo)} {
  error "floorplan: a strip of [format %.1f $strip_height] um leaves no logic band above the output buffer macros"
}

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
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_lx $margin_x
set core_ly $margin_y
set core_uy [expr {$margin_y + $core_height}]

# KEEP-OUT
# Its edges are rounded outward onto the site and row grid.
set keepout_lx [expr {floor($die_width * 7 / 8 / $site_width) * $site_width}]
set keepout_uy [expr {ceil($die_height / 10 / $row_height) * $row_height}]
puts "floorplan: keep-out x [format %.2f $keepout_lx] to [format %.2f $die_width], y 0 to [format %.2f $keepout_uy] um"

# PARTITIONS
# Column d stands under the north band in column order, west to east, all in R0.
set partition_y [expr {$core_uy - $north_height - $partition_height}]
foreach inst $partitions {
  set column [lsearch $partitions $inst]
  set x [expr {$core_lx + $column * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: partition [$inst getName] at ([format %.2f $x], [format %.2f $partition_y])"
}

# OUTPUT BUFFER MACROS
# Mirrored so that the pins, on the kit's south edge, face north into the
# logic band. The gap between the two holds the south pins and the clock.
set east_x [expr {floor(($keepout_lx - $halo - $macro_width) / $site_width) * $site_width}]
foreach inst $macros x [list $core_lx $east_x] {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: macro [$inst getName] MX at ([format %.2f $x], [format %.2f $core_ly])"
}
set west_box [[lindex $macros 0] getBBox]
set east_box [[lindex $macros 1] getBBox]

# ROWS
# Rows keep a halo from the macros and partitions, and from the keep-out.
# Cutting also drops an area of rows as low as the north band, so the band's
# rows are set aside first and made again after the cut.
set north_bottom [expr {round(($core_uy - $north_rows * $row_height) * $dbu)}]
set north_row_list {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $north_bottom} {
    lappend north_row_list [list [$row getName] [$row getSite] [$row getOrigin] [$row getOrient] [$row getSiteCount]]
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $north_bottom} {
    odb::dbRow_destroy $row
  }
}
foreach entry $north_row_list {
  lassign $entry name row_site origin orient sites
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}
puts "floorplan: north band rows [llength $north_row_list] from y [format %.2f [expr {$north_bottom / double($dbu)}]] um"

# Only the disc_i port buffers belong in the band. They come with the clock
# tree, and until then the band is closed to the placer, which would otherwise
# fill it with the strip's registers and route their nets up the channels.
odb::dbBlockage_create $block 0 $north_bottom [expr {round($die_width * $dbu)}] [expr {round($core_uy * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= ($keepout_uy + $halo) * $dbu || [$box xMax] <= $keepout_lx * $dbu} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {int(($keepout_lx - $halo) * $dbu - [$box xMin]) / [$row_site getWidth]}]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
  }
}

# Nothing of the block may enter the keep-out, on any layer. On Metal5 and
# TopMetal1 the blockage also takes a margin as wide as the clock trunk's
# spacing, because a trunk wire laid along its edge narrowed to fit.
set keepout [list [expr {round($keepout_lx * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_uy * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set box $keepout
  if {[$layer getName] in {Metal5 TopMetal1}} {
    set margin [expr {4 * [$layer getWidth]}]
    set box [list [expr {[lindex $keepout 0] - $margin}] 0 [lindex $keepout 2] [expr {[lindex $keepout 3] + $margin}]]
  }
  odb::dbObstruction_create $block $layer {*}$box
}

# EVENT SKID
# The output register and the spare entry of the skid buffer get a box at
# half density in the middle of the gap between the macros, and the event
# pins sit right below it.
set skid {}
set skid_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_out_buf\.(evt_valid_o|evt_data_o|spare_valid|spare_data)} [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set skid_area [expr {$skid_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  lappend skid $inst
}
set gap_west [expr {[$west_box xMax] / double($dbu) + $halo}]
set gap_east [expr {[$east_box xMin] / double($dbu) - $halo}]
set skid_width [expr {ceil(2 * $skid_area / $macro_height / $site_width) * $site_width}]
set skid_west [expr {round(($gap_west + $gap_east - $skid_width) / 2 / $site_width) * $site_width}]
set skid_east [expr {$skid_west + $skid_width}]
set skid_top [expr {[$west_box yMax] / double($dbu)}]
set region [odb::dbRegion_create $block event_skid]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($skid_west * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($skid_east * $dbu)}] [expr {round($skid_top * $dbu)}]
set cluster [odb::dbGroup_create $region event_skid]
foreach inst $skid {
  $cluster addInst $inst
}
puts "floorplan: event skid, [llength $skid] flops, x [format %.2f $skid_west] to [format %.2f $skid_east] um"

# RESET COPIES
# Each column's copy of the released core reset, and the bypass mux behind it,
# get a box in the band's top rows straight below that partition's reset pin.
set copy_width 30.0
set copy_height 12.0
foreach inst $partitions {
  set column [lsearch $partitions $inst]
  set pin [$inst findITerm rst_core_n]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  set copy [$block findInst "u_rst_sync.column_copy\[$column\]\$_DFF_PN0_"]
  if {$copy eq "NULL"} {
    error "floorplan: no reset copy flop for column $column"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x0 [expr {round(($x - $copy_width / 2) / $site_width) * $site_width}]
  set y1 [expr {$partition_y - $halo}]
  set region [odb::dbRegion_create $block "reset_copy$column"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 - $copy_height) * $dbu)}] \
    [expr {round(($x0 + $copy_width) * $dbu)}] [expr {round($y1 * $dbu)}]
  set cluster [odb::dbGroup_create $region "reset_copy$column"]
  $cluster addInst $copy
  if {$driver ne $copy} {
    $cluster addInst $driver
  }
  puts "floorplan: reset copy of column $column ([$driver getName]) below its pin at x [format %.2f $x] um"
}

# PINS
# Each disc_i pin stands straight above the partition pin that it feeds.
foreach inst $partitions {
  set column [lsearch $partitions $inst]
  for {set bit 0} {$bit < 128} {incr bit} {
    set box [[$inst findITerm "disc_i\[$bit\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name "disc_i\[[expr {128 * $column + $bit}]\]" -layer Metal2 \
      -location [list $x $die_height] -force_to_die_boundary
  }
}

set middle [expr {round($die_width / 2 / $site_width) * $site_width}]
if {$middle < $gap_west || $middle > $gap_east} {
  error "floorplan: the middle of the south edge lies over an output buffer macro"
}
place_pin -pin_name clk_core -layer Metal2 -location [list $middle 0] -force_to_die_boundary

# The ring enters on the west edge at the height where it leaves on the east,
# so that neighbouring blocks in a row join by abutment. The pins sit just
# above the keep-out, 5 um apart on the Metal3 tracks.
set ring_y [expr {$keepout_uy + 2 * $halo}]
foreach signal {data shift load} {
  set y [expr {round($ring_y / 0.42) * 0.42}]
  place_pin -pin_name ring_${signal}_i -layer Metal3 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name ring_${signal}_o -layer Metal3 -location [list $die_width $y] -force_to_die_boundary
  set ring_y [expr {$ring_y + 5.0}]
}

# The south pins stand where release 1.1 placed them, because the chip has
# fixed them there. flow/dcb/south_pins.py wrote the list from that release's
# abstract, in which the event pins sit below the skid box and the others in
# the gap between the output buffer's macros.
source flow/dcb/south_pins.tcl

# SCAN
source flow/common/scan_swap.tcl

write_db $::env(LEVEL_BUILD)/floorplan.odb
write_def $::env(LEVEL_BUILD)/floorplan.def
