source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/place.odb
source flow/common/timing.tcl
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS
# Synthesis ties the unused resets of the registers without one through a
# tree of buffers and inverters behind a single tie cell. The timer takes the
# tree for a constant and never repairs it, while sign-off times its slew, so
# each tree is taken apart and every pin gets a tie cell of its own beside it.
proc tied_pins {net value} {
  global tree_cells tree_nets
  lappend tree_nets $net
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      lappend tree_cells $inst
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      lappend found {*}[tied_pins [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]]
    } else {
      lappend found [list $iterm $value]
    }
  }
  return $found
}

set tie_cell(0) sg13g2_tielo
set tie_cell(1) sg13g2_tiehi
set tie_pin(0) L_LO
set tie_pin(1) L_HI
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $tie_cell(0) $tie_cell(1)]} {
    continue
  }
  set value [expr {$master eq $tie_cell(1)}]
  set tie_net($value) [[$inst findITerm $tie_pin($value)] getNet]
  set tree_cells {}
  set tree_nets {}
  set pins [tied_pins $tie_net($value) $value]
  if {[llength $tree_cells] == 0} {
    continue
  }
  set other [expr {!$value}]
  set twin [odb::dbInst_create $block [$db findMaster $tie_cell($other)] [$inst getName]_$other]
  $twin setLocation {*}[$inst getOrigin]
  $twin setPlacementStatus PLACED
  set tie_net($other) [odb::dbNet_create $block [$tie_net($value) getName]_$other]
  [$twin findITerm $tie_pin($other)] connect $tie_net($other)
  foreach pin $pins {
    lassign $pin iterm level
    $iterm disconnect
    $iterm connect $tie_net($level)
  }
  foreach cell $tree_cells {
    odb::dbInst_destroy $cell
  }
  foreach net [lrange $tree_nets 1 end] {
    odb::dbNet_destroy $net
  }
  if {[llength [$tie_net($other) getITerms]] == 1} {
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $tie_net($other)
  }
  puts "cts: [llength $tree_cells] cells behind [$inst getName] taken out, [llength $pins] pins tied directly"
}
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# PORT BUFFERS
# Each disc_i buffer goes into the north band straight under its pin, which
# stands above the partition pin that it feeds. Neighbouring bits take the
# band's rows in turn, so that the buffers sit apart for the ways into their
# pins.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set partition_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcol"} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  }
}
set north_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $partition_top} {
    lappend north_rows [[$row getBBox] yMin]
  }
}
set north_rows [lsort -integer -decreasing -unique $north_rows]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] > $partition_top} {
    odb::dbBlockage_destroy $blockage
  }
}
if {[llength $north_rows] == 0} {
  error "cts: no row above the partitions for the disc_i buffers"
}
set disc_buffers 0
foreach port [get_ports disc_i*] {
  set bterm [$block findBTerm [get_full_name $port]]
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  set pin_box [$bterm getBBox]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}]
      $inst setLocation $x [lindex $north_rows [expr {$bit % [llength $north_rows]}]]
      $inst setPlacementStatus PLACED
      incr disc_buffers
    }
  }
}
puts "cts: $disc_buffers disc_i buffers in [llength $north_rows] rows of the north band"

# Every port's buffer then stands where release 1.1 placed it, so that the
# wires from the pins, and with them the pins' antenna figures, stay as the
# chip has them. flow/dcb/port_cells.py wrote the list from that layout. The
# repairs below may move them, so they are put back once more at the end.
source flow/dcb/port_cells.tcl
proc place_released_ports {} {
  global block db released_port_cells
  set released 0
  foreach entry $released_port_cells {
    lassign $entry name master x y orient
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "cts: no port $name for its released buffer"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {[[$inst getMaster] getName] ne $master} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [$db findMaster $master]
          $inst setDoNotTouch $kept
        }
        $inst setOrient $orient
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setPlacementStatus FIRM
        incr released
      }
    }
  }
  if {$released != [llength $released_port_cells]} {
    error "cts: $released of [llength $released_port_cells] released port buffers found"
  }
  return $released
}
puts "cts: [place_released_ports] port buffers at release 1.1's places"
detailed_placement

# Repairs would otherwise resize the port buffers away or put hold cells in
# front of them.
set port_nets {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_nets [$net getName]
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $port_nets]
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers kept"

# STRIP GEOMETRY
set core [$block getCoreArea]
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dcol"} {
    lappend partitions $inst
  } elseif {[$master getType] eq "BLOCK"} {
    lappend srams $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams [lsort -command $by_name $srams]

set band_bottom 0
foreach sram $srams {
  set band_bottom [expr {max($band_bottom, [[$sram getBBox] yMax] + 10 * $dbu)}]
}
set band_top [expr {[[[lindex $partitions 0] getBBox] yMin] - 10 * $dbu}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set core_width [expr {[$core xMax] - [$core xMin]}]

proc clamp {value low high} {
  return [expr {max($low, min($high, $value))}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TRUNK
# The root stands above the clock pin. A west and an east branch in the
# logic band each drive four taps for the strip's registers, and a west and
# an east partition branch at the top of the band each drive a buffer under
# each of their two partitions' clock pins. The root also drives the buffers
# at the output buffer macros' clock pins and the clock gate of the active
# configuration, whose registers span the whole strip. Every trunk net thus
# keeps room under the fanout limit for the antenna repair's diodes, which
# put three on the west branch of run B17.
proc trunk_buffer {name output master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set clock_net [$block findNet clk_core]
set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk_core] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Nets and cells are named apart, because a parasitics reader takes a net's
# node for a pin where a cell of the same name exists.
set spine [trunk_buffer clk_core_root clk_core_spine sg13g2_buf_16 $root_x [$core yMin] $clock_net]
set branch(0) [trunk_buffer clk_core_west clk_core_west_trunk sg13g2_buf_16 \
  [expr {[$core xMin] + $core_width / 4}] $band_middle $spine]
set branch(1) [trunk_buffer clk_core_east clk_core_east_trunk sg13g2_buf_16 \
  [expr {[$core xMin] + 3 * $core_width / 4}] $band_middle $spine]
set partition_branch(0) [trunk_buffer clk_core_west_partitions clk_core_west_columns sg13g2_buf_16 \
  [expr {[$core xMin] + $core_width / 4}] [expr {$band_top - 5 * $dbu}] $spine]
set partition_branch(1) [trunk_buffer clk_core_east_partitions clk_core_east_columns sg13g2_buf_16 \
  [expr {[$core xMin] + 3 * $core_width / 4}] [expr {$band_top - 5 * $dbu}] $spine]

foreach inst $partitions {
  set column [lsearch $partitions $inst]
  lassign [pin_centre [$inst findITerm clk_core]] x y
  set net [trunk_buffer clk_core_dcol$column clk_core_dcol${column}_leaf sg13g2_buf_4 $x \
    [expr {$band_top + 5 * $dbu}] $partition_branch([expr {$column / 2}])]
  [$inst findITerm clk_core] disconnect
  [$inst findITerm clk_core] connect $net
}

foreach inst $srams {
  set index [lsearch $srams $inst]
  set iterm [$inst findITerm A_CLK]
  lassign [pin_centre $iterm] x y
  set side [expr {$x < [$core xMin] + $core_width / 2 ? 0 : 1}]
  set net [trunk_buffer clk_core_sram$index clk_core_sram${index}_leaf sg13g2_buf_4 $x \
    [expr {$band_bottom + 2 * $dbu}] $spine]
  $iterm disconnect
  $iterm connect $net
}

# TAPS
# The strip's registers are cut into eight groups of equal count from west to
# east, and each group's tap stands at the group's centre, inside the band.
set registers {}
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {$master ne "dcol" && [[$inst getMaster] getType] ne "BLOCK"} {
    lassign [pin_centre $iterm] x y
    lappend registers [list $x $y $iterm]
  }
}
set registers [lsort -integer -index 0 $registers]
set taps 8
for {set tap 0} {$tap < $taps} {incr tap} {
  set group [lrange $registers [expr {$tap * [llength $registers] / $taps}] \
    [expr {($tap + 1) * [llength $registers] / $taps - 1}]]
  set sum_x 0
  set sum_y 0
  foreach register $group {
    incr sum_x [lindex $register 0]
    incr sum_y [lindex $register 1]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [clamp [expr {$sum_y / [llength $group]}] $band_bottom $band_top]
  set tap_net($tap) [trunk_buffer clk_core_tap$tap clk_core_group$tap sg13g2_buf_8 $x $y \
    $branch([expr {$tap < $taps / 2 ? 0 : 1}])]
  foreach register $group {
    set iterm [lindex $register 2]
    $iterm disconnect
    $iterm connect $tap_net($tap)
  }
}

# CLOCK GATES
# A gate moves to the middle of its registers. The active configuration's
# gate, whose registers span the whole strip, hangs on the spine. The others
# are cut into four sets of equal count from west to east, and each set
# hangs on a gating buffer at its middle, which the spine drives and which
# drives the set's gates itself, so that the gated trees start one level up.
set strip_gates {}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [pin_centre $load] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  set x [expr {$sum_x / $loads}]
  set y [clamp [expr {$sum_y / $loads}] $band_bottom $band_top]
  $gate setLocation $x $y
  [$gate findITerm CLK] disconnect
  if {[string match u_cfg_active.* [$gate getName]]} {
    [$gate findITerm CLK] connect $spine
  } else {
    lappend strip_gates [list $x $y $gate]
  }
}
set strip_gates [lsort -integer -index 0 $strip_gates]
set gating_sets 4
for {set set_index 0} {$set_index < $gating_sets} {incr set_index} {
  set members [lrange $strip_gates [expr {$set_index * [llength $strip_gates] / $gating_sets}] \
    [expr {($set_index + 1) * [llength $strip_gates] / $gating_sets - 1}]]
  if {[llength $members] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  set gating($set_index) [trunk_buffer clk_core_gates$set_index clk_core_gating$set_index sg13g2_buf_8 \
    [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $spine]
  foreach member $members {
    [[lindex $member 2] findITerm CLK] connect $gating($set_index)
  }
}
detailed_placement

# LEAF TREES
# The tree builder reads the fanout limit from the constraints only, so the
# kit's limit of 8 is repeated here. The gated nets are listed, because the
# builder leaves a net behind a gate as it stands otherwise. clk_bx and
# clk_ring get whole trees of the builder's own in the same call, since a
# second call would build the first call's trees anew. The builder would
# delay whole trees against one another for hold, which the balance below
# does for clk_core by hand, so it is told not to.
set_max_fanout 8 [current_design]
# GATE SPACING
# The entries of one FIFO have their registers at nearly the same middle, so
# their gates and leaf buffers would pile up in one place, out of which the
# trunk nets cannot climb to Metal5. Every gate but the active
# configuration's keeps 20 um from the others, at the nearest free point of a
# grid of that pitch around its place.
set spacing [expr {20 * $dbu}]
set taken {}
set spread 0
foreach inst [lsort -command $by_name [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_cfg_active.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set home_x [$box xMin]
  set home_y [$box yMin]
  set found ""
  for {set ring 0} {$ring <= 8 && $found eq ""} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && $found eq ""} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && $found eq ""} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set x [expr {$home_x + $dx * $spacing}]
        set y [clamp [expr {$home_y + $dy * $spacing}] $band_bottom $band_top]
        set free 1
        foreach point $taken {
          if {max(abs($x - [lindex $point 0]), abs($y - [lindex $point 1])) < $spacing} {
            set free 0
            break
          }
        }
        if {$free} {
          set found [list $x $y]
        }
      }
    }
  }
  if {$found eq ""} {
    error "cts: no free place within 160 um for [$inst getName]"
  }
  if {$found ne [list $home_x $home_y]} {
    incr spread
  }
  $inst setLocation {*}$found
  lappend taken $found
}
puts "cts: $spread gates moved to keep 20 um apart"

# GATED TREES
# The registers behind one of the top's gates follow their data paths along
# the strip, up to 780 um apart, and a tree of the builder's would lay trunk
# nets, which the rule puts on Metal5 and TopMetal1, all along them. Such a
# tree is built here one level deep instead: the registers are cut into runs
# of eight from west to east, and each run gets a leaf buffer beside the gate.
# The only net above the leaf level then stays a few rows long, and the leaf
# nets carry the spread. The active configuration's gate keeps a tree of the
# builder's, whose registers span the whole strip.
set leaf_roots {}
set other_gates 0
set leaf_buffers 0
set leaf_master [$db findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[lsearch -exact $gates $inst] < 0} {
    incr other_gates
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {[string match u_cfg_active.* [$inst getName]]} {
    lappend leaf_roots [$gated getName]
    continue
  }
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_centre $iterm] x y
      lappend registers [list $x $y $iterm]
    }
  }
  set registers [lsort -integer -index 0 $registers]
  set box [$inst getBBox]
  for {set first 0} {$first < [llength $registers]} {incr first 8} {
    set name "[$inst getName]_leaf[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $leaf_master [string map {. _ \\ {} [ _ ] _} $name]]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block "[$buffer getName]_net"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    foreach register [lrange $registers $first [expr {$first + 7}]] {
      set iterm [lindex $register 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_buffers
  }
}
puts "cts: [llength $gates] clock gates on clk_core, $other_gates on the other clocks, $leaf_buffers leaf buffers beside them"
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend leaf_roots clk_core_group$tap
}
foreach set_index [array names gating] {
  if {[llength [[$block findNet clk_core_gating$set_index] getITerms]] > 9} {
    lappend leaf_roots clk_core_gating$set_index
  }
}
# The leaf trees are built with buffers up to the eighth strength and 300 um
# between them, as in the partition. At 150 um the taps' entries arrived
# later and were balanced by longer chains (trial layouts X7 and X8).
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $leaf_roots clk_bx clk_ring] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -max_skew 0.1 \
  -no_tree_balance \
  -apply_ndr none
detailed_placement
estimate_parasitics -placement

# BALANCE
# The partitions' registers see the top's clock later by the partition's own
# insertion delay, which its slow model gives as the mean of its shortest and
# longest clock tree path at the pin's slew. Every entry of the trunk (taps,
# the gate, the macro's buffers and the partitions' buffers) is brought to
# the latest one's mean register arrival by chains of buffers in front of it.
# The grade's late derate stays on, as in flat timing: with it left off, the
# top's own registers, behind chains of over a nanosecond, came out 0.27 ns
# later than the partitions' in flat timing at slow, and an input port's
# hold budget, counted from a partition register, missed by 0.016 ns (run
# B16).

foreach lib $::env(MACRO_LIBS_SLOW) {
  if {[file rootname [file tail $lib]] eq "dcol_slow"} {
    set partition_lib $lib
  }
}
if {![info exists partition_lib]} {
  error "cts: no slow model of dcol among [join $::env(MACRO_LIBS_SLOW)]"
}

# {index values} of the clock pin's shortest or longest tree path, rising
proc tree_path_table {lib kind} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk_core")} $text]
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} {
    error "cts: $lib has no $kind clock tree path at clk_core"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set table [string first "lu_table_template($template)" $text]
  regexp -start $table {index_1\("([^"]*)"\)} $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set shortest_path [tree_path_table $partition_lib min]
set longest_path [tree_path_table $partition_lib max]

proc partition_insertion {pin} {
  global shortest_path longest_path
  set slew [get_property [get_pins $pin] slew_max_rise]
  return [expr {([interpolate $shortest_path $slew] + [interpolate $longest_path $slew]) / 2}]
}

proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend found {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc entry_arrival {entry} {
  global entries
  set sum 0.0
  set pins [dict get $entries $entry]
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {[string match u_dcol*/clk_core $pin]} {
      set arrival [expr {$arrival + [partition_insertion $pin]}]
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The gates under a gating buffer are balanced together, in front of it,
# with their registers as the entry's. A chain behind each gate would take
# several hundred buffers, each a trunk net.
set entries {}
foreach gate $gates {
  if {[string match u_cfg_active.* [$gate getName]]} {
    dict set entries "[$gate getName]/CLK" [tree_sinks [[$gate findITerm GCLK] getNet]]
  }
}
set entry_cells {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend entry_cells clk_core_tap$tap
}
for {set column 0} {$column < [llength $partitions]} {incr column} {
  lappend entry_cells clk_core_dcol$column
}
for {set index 0} {$index < [llength $srams]} {incr index} {
  lappend entry_cells clk_core_sram$index
}
foreach set_index [lsort [array names gating]] {
  lappend entry_cells clk_core_gates$set_index
}
foreach name $entry_cells {
  dict set entries $name/A [tree_sinks [[[$block findInst $name] findITerm X] getNet]]
}

proc chain_end {entry} {
  global block
  set net [[[$block findInst [file dirname $entry]] findITerm [file tail $entry]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_core_delay* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A round puts delay cells in front of the entries that are early by more
# than one such cell (about 0.6 ns at slow), then buffers while they are
# early by over half a buffer's delay, then gives the last cell of each
# chain the size that brings its entry nearest the target. Sizes and new
# loads on a branch move the other entries on it, so three rounds are run.
# The partitions' insertion delay of about 2.2 ns asks for chains of over a
# nanosecond, and with buffers alone their trunk nets took the Metal5 tracks
# around the taps from the branches' own nets (run B15).
proc balance_round {target} {
  global block db entries
  set inserted 0
  set step 0.1
  set aim $target
  dict for {entry pins} $entries {
    set target [expr {$aim - [entry_lead $entry]}]
    set cell [$block findInst [file dirname $entry]]
    set location [list [expr {[[$cell getBBox] xMin] / 1000.0}] [expr {[[$cell getBBox] yMin] / 1000.0}]]
    set arrival [entry_arrival $entry]
    while {$target - $arrival > 0.75} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $entry] -location $location \
        -buffer_name clk_core_delay -net_name clk_core_chain
      incr inserted
      estimate_parasitics -placement
      set arrival [entry_arrival $entry]
    }
    while {$target - $arrival > $step / 2} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $entry] -location $location \
        -buffer_name clk_core_delay -net_name clk_core_chain
      incr inserted
      estimate_parasitics -placement
      set later [entry_arrival $entry]
      set step [expr {max(0.02, $later - $arrival)}]
      set arrival $later
    }
  }
  dict for {entry pins} $entries {
    set cell [chain_end $entry]
    if {$cell eq ""} {
      continue
    }
    set target [expr {$aim - [entry_lead $entry]}]
    set best ""
    foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd3_1} {
      $cell swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set miss [expr {abs([entry_arrival $entry] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $cell swapMaster [$db findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
  return $inserted
}

set gating_nets [lmap set_index [lsort [array names gating]] {string cat clk_core_gating $set_index}]
source flow/common/gate_balance.tcl

# The output buffer's macros are clocked 0.4 ns ahead of the registers.
# Their inputs ask up to 0.84 ns of hold at slow and had 1.6 ns of setup to
# spare, while their read paths to the capture registers were the top's
# worst setup paths.
proc entry_lead {entry} {
  return [expr {[string match clk_core_sram*/A $entry] ? 0.4 : 0.0}]
}

set target 0.0
dict for {entry pins} $entries {
  set target [expr {max($target, [entry_arrival $entry] + [entry_lead $entry])}]
}
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  incr inserted [balance_round $target]
}
set arrivals {}
dict for {entry pins} $entries {
  lappend arrivals [entry_arrival $entry]
  puts [format "balance: %-40s %.3f ns" $entry [lindex $arrivals end]]
}
foreach inst $partitions {
  set pin [$inst getName]/clk_core
  puts [format "balance: %-40s pin %.3f ns, insertion %.3f ns from [file tail $partition_lib]" $pin \
    [get_property [get_pins $pin] arrival_max_rise] [partition_insertion $pin]]
}
puts "balance: $inserted delay buffers, target [format %.3f $target] ns,\
  entries from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"
detailed_placement

set trunk_cells [get_cells {clk_core_root clk_core_west clk_core_east clk_core_west_partitions clk_core_east_partitions clk_core_dcol* clk_core_sram* clk_core_tap* clk_core_gates* clk_core_delay*}]
set_dont_touch $trunk_cells

# RELEASED FIRST CELLS
# The port nets that do not reach release 1.1's first cells (the first
# buffers of the bx and ring clock trees, the scan enable's and test mode's
# first cells) get them back at their places, and keep them.
source flow/dcb/pin_wires.tcl
set restored_nets [differing_first_cells]
set first_cells [restore_first_cells $restored_nets]
set_dont_touch [get_cells $first_cells]
detailed_placement
puts "cts: release 1.1's first cells on [join $restored_nets {, }]: [llength $first_cells] cells"

# SCAN ORDER
# The top's own chains, 8 to 10, are ordered by clock arrival as the
# partition's are.
source flow/common/scan_stitch.tcl
reorder_chains {8 9 10} 16
detailed_placement

# CONSTANT PORTS
# scan_en_i and test_mode_i are held by case analysis in every mode, so the
# timer sees no edge on the nets behind them and repairs nothing there,
# while sign-off holds them to the slew limits all the same. Their trees are
# repaired once with the case analysis lifted, and kept from later repairs,
# which would take their buffers out again. Routing lengthens their long
# nets past the estimate, so these are cut at 400 um and keep a wide margin.
# The length limit is meant for these trees alone: every other net is held
# for the call, since the limit put over 900 buffers on the long nets from
# the partitions, where slew and timing repairs decide.
proc held_tree {net} {
  global held_nets held_cells
  lappend held_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      lappend held_cells [$inst getName]
      held_tree [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
    }
  }
}

proc find_held_trees {} {
  global block held_nets held_cells
  set held_nets {}
  set held_cells {}
  foreach port {scan_en_i test_mode_i} {
    held_tree [[$block findBTerm $port] getNet]
  }
}

unset_case_analysis [get_ports {scan_en_i test_mode_i}]
find_held_trees
set tree_nets [dict create]
foreach name $held_nets {
  dict set tree_nets $name 1
}
set others {}
foreach net [$block getNets] {
  if {![dict exists $tree_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    lappend others $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 400
foreach net $others {
  $net setDoNotTouch 0
}
find_held_trees
source flow/dcb/scan_enables.tcl
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells $held_cells]
puts "cts: [llength $held_cells] cells of the scan enable and test mode trees kept"

# REPAIR
# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival. Every mode is timed
# at the slow and the fast corner, and shift mode brings the scan paths into
# hold repair.
set ::clock_tree_built 1
source flow/common/scenes.tcl

# Setup, slew and load keep a margin for the wires to come. Hold is repaired
# to zero on these estimates, and the ECO stage keeps its margin on
# extracted wires: with 0.05 ns here and at global route the top took about
# 350 more hold cells (trial layout X0 against X1).
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
source flow/common/gate_enables.tcl
repair_timing -setup -setup_margin 0.1
repair_timing -hold -setup_margin 0.1 -hold_margin 0.0
place_released_ports
detailed_placement
check_placement -verbose
set differ [differing_first_cells]
if {[llength $differ] > 0} {
  error "cts: release 1.1's first cells not in place on [join $differ {, }]"
}

# REPORTS
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "cts: %-10s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
source flow/common/clock_summary.tcl
clock_summary func_slow
clock_summary func_fast
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area

write_db $::env(LEVEL_BUILD)/cts.odb
write_def $::env(LEVEL_BUILD)/cts.def
