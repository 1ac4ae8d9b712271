source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/place.odb
source flow/common/timing.tcl
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Timing repair takes out buffers that gain no time, so the port buffers are
# kept by dont_touch.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

# BANDS
# The groups' bands are found again as the floorplan drew them: eight equal
# bands from 10 um above the queue macros to the top of the core. The channel
# between the macros is split into a lower and an upper half.
set core [$block getCoreArea]
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set bands_bottom [expr {$macro_top + 10000}]
set band_height [expr {([$core yMax] - $bands_bottom) / 8}]
set south_middle [expr {([$core yMin] + $bands_bottom) / 2}]

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc band_of {y} {
  global core bands_bottom band_height
  if {$y < $bands_bottom} {
    return -1
  }
  return [expr {min(7, int(([$core yMax] - $y) / $band_height))}]
}

# TRUNK
# The root stands above the clock pin and drives the spine, which rises up
# the centre of the partition. The spine feeds two taps in the channel and a
# branch buffer between each pair of groups. Each branch feeds the two
# groups' clock gates and a tap for each group's ungated registers.
#
# The spine's TopMetal1 tracks lie at a third of the straps' spacing, so two
# of them run in each gap between straps. The trunk buffers stand on a row in
# the middle of the gap nearest the clock pin and are held there, so that the
# spine runs straight up that gap and every buffer reaches it without a long
# jog on Metal5, where the router would drop the trunk's rule.
proc trunk_buffer {name output master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {round(($x - [[$inst getMaster] getWidth] / 2.0) / $site_width) * $site_width}]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + [[$inst getMaster] getWidth] <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "cts: no row holds $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $output]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $net
}

set clock_net [$block findNet clk_core]
set sinks [$clock_net getITerms]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getDY] > [$sbox getDX]} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
}
set straps [lsort -integer -unique $straps]
set spine_x ""
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set middle [expr {($left + $right) / 2}]
  if {$spine_x eq "" || abs($middle - $pin_x) < abs($spine_x - $pin_x)} {
    set spine_x $middle
  }
}
if {$spine_x eq ""} {
  error "cts: no gap between TopMetal1 straps for the spine"
}
puts "cts: spine at x [expr {$spine_x / 1000.0}] um, between the straps nearest the clock pin"

# Nets and cells are named apart, because a parasitics reader takes a net's
# node for a pin where a cell of the same name exists.
set spine [trunk_buffer clk_core_root clk_core_spine sg13g2_buf_16 $spine_x [$core yMin] $clock_net]
set south(0) [trunk_buffer clk_core_south0 clk_core_channel0 sg13g2_buf_8 $spine_x \
  [expr {([$core yMin] + $south_middle) / 2}] $spine]
set south(1) [trunk_buffer clk_core_south1 clk_core_channel1 sg13g2_buf_8 $spine_x \
  [expr {($south_middle + $bands_bottom) / 2}] $spine]
set gating(8) [trunk_buffer clk_core_gates8 clk_core_gating8 sg13g2_buf_8 $spine_x \
  [expr {$south_middle}] $spine]
set sram_clock [trunk_buffer clk_core_sram clk_core_macros sg13g2_buf_4 $spine_x \
  [expr {$south_middle + 5000}] $spine]
for {set pair 0} {$pair < 4} {incr pair} {
  set branch($pair) [trunk_buffer clk_core_branch$pair clk_core_pair$pair sg13g2_buf_16 $spine_x \
    [expr {[$core yMax] - (2 * $pair + 1) * $band_height}] $spine]
  foreach group [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set tap($group) [trunk_buffer clk_core_tap$group clk_core_group$group sg13g2_buf_8 $spine_x \
      [expr {[$core yMax] - ($group + 0.5) * $band_height}] $branch($pair)]
    set gating($group) [trunk_buffer clk_core_gates$group clk_core_gating$group sg13g2_buf_8 $spine_x \
      [expr {[$core yMax] - ($group + 0.3) * $band_height}] $branch($pair)]
  }
}

# Ungated registers hang on the tap of the band that they stand in, and the
# queue macros on a buffer of their own. A clock gate hangs on the gating
# buffer of the band that holds most of its registers, wherever the gate
# itself was placed, and the gates of the column end and the queue on a
# ninth one in the channel. A gating buffer drives a band's gates itself
# (six from release 1.4), so that the gated trees start one level up; the
# tree builder spreads only a larger set.
set gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    set votes {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict incr votes [band_of [centre_y [$load getInst]]]
      }
    }
    set group [lindex [lsort -integer -stride 2 -index 1 -decreasing $votes] 0]
    if {$group < 0} {
      set group 8
    }
    $iterm connect $gating($group)
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $iterm connect $sram_clock
    continue
  }
  set group [band_of [centre_y $inst]]
  if {$group >= 0} {
    $iterm connect $tap($group)
  } elseif {[centre_y $inst] < $south_middle} {
    $iterm connect $south(0)
  } else {
    $iterm connect $south(1)
  }
}
detailed_placement

# LEAF TREES
# The tree builder reads the fanout limit from the constraints only, so the
# kit's limit of 8 is repeated here. The gated nets are listed, because the
# builder leaves a net behind a gate as it stands otherwise. At 150 um
# between buffers the queue's capture gate took seven levels for its 38
# registers, and every other entry was delayed to its 2.6 ns. At 300 um the
# latest entry lies 0.45 ns earlier and the balance chains are half as
# long. The strongest buffer is left out: the upper levels of the gated
# trees took it where the eighth strength serves.
set_max_fanout 8 [current_design]
set leaf_roots {}
foreach gate $gates {
  lappend leaf_roots [[[$gate findITerm GCLK] getNet] getName]
}
lappend leaf_roots clk_core_channel0 clk_core_channel1
for {set group 0} {$group < 8} {incr group} {
  lappend leaf_roots clk_core_group$group
}
foreach group [array names gating] {
  if {[llength [[$block findNet clk_core_gating$group] getITerms]] > 9} {
    lappend leaf_roots clk_core_gating$group
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_roots \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_size 8 \
  -distance_between_buffers 300 \
  -max_skew 0.1 \
  -apply_ndr none
detailed_placement
estimate_parasitics -placement

# BALANCE
# Each leaf tree is built on its own, and a gated tree adds the gate and one
# level more than a tap's, so the entries to the leaf trees (taps and gates)
# are brought to the latest one's mean register arrival by chains of
# buffers in front of them.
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A band's gates are balanced together, in front of the band's gating
# buffer, with their registers as the entry's. A chain behind each gate
# would take several hundred buffers, each a trunk net.
set entries {}
foreach net [concat clk_core_channel0 clk_core_channel1 clk_core_macros [lmap group {0 1 2 3 4 5 6 7} {string cat clk_core_group $group}] \
  [lmap group {0 1 2 3 4 5 6 7 8} {string cat clk_core_gating $group}]] {
  set driver [lindex [[$block findNet $net] getITerms] 0]
  foreach iterm [[$block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  dict set entries "[[$driver getInst] getName]/A" [tree_sinks [$block findNet $net]]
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
# The delay cells keep the chains short, because every net of a chain is a
# trunk net under the grade's rule.
proc balance_round {target} {
  global block db entries
  set inserted 0
  set step 0.1
  set aim $target
  dict for {entry pins} $entries {
    set target [expr {$aim - [entry_lead $entry]}]
    set cell [$block findInst [file dirname $entry]]
    set location [list [expr {[[$cell getBBox] xMin] / 1000.0}] [expr {[[$cell getBBox] yMin] / 1000.0}]]
    set arrival [mean_arrival $pins]
    while {$target - $arrival > 0.75} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $entry] -location $location \
        -buffer_name clk_core_delay -net_name clk_core_chain
      incr inserted
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
    }
    while {$target - $arrival > $step / 2} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $entry] -location $location \
        -buffer_name clk_core_delay -net_name clk_core_chain
      incr inserted
      estimate_parasitics -placement
      set later [mean_arrival $pins]
      set step [expr {$later - $arrival}]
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
      set miss [expr {abs([mean_arrival $pins] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $size $miss]
      }
    }
    $cell swapMaster [$db findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
  return $inserted
}

set gating_nets [lmap group [lsort [array names gating]] {string cat clk_core_gating $group}]
source flow/common/gate_balance.tcl

# The queue macros are clocked 0.4 ns ahead of the registers. Their inputs
# ask up to 0.84 ns of hold at slow, and had over 2.7 ns of setup to spare,
# while their read paths to the capture registers were the partition's
# worst setup paths. The lead stays inside the 0.5 ns that registers on port
# paths may lie from the mean arrival.
proc entry_lead {entry} {
  return [expr {$entry eq "clk_core_sram/A" ? 0.4 : 0.0}]
}

set target 0.0
dict for {entry pins} $entries {
  set target [expr {max($target, [mean_arrival $pins] + [entry_lead $entry])}]
}
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  incr inserted [balance_round $target]
}
set arrivals {}
dict for {entry pins} $entries {
  lappend arrivals [mean_arrival $pins]
  puts [format "balance: %-45s %.3f ns" $entry [lindex $arrivals end]]
}
puts "balance: $inserted delay buffers, entries from [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"
detailed_placement

set trunk_cells [get_cells {clk_core_root clk_core_south* clk_core_branch* clk_core_tap* clk_core_gates* clk_core_sram clk_core_delay*}]
set_dont_touch $trunk_cells

# SCAN ORDER
source flow/common/scan_stitch.tcl
reorder_chains {0 1} 16
detailed_placement

# REPAIR
# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival. Every mode is timed
# at the slow and the fast corner, and shift mode brings the scan paths into
# hold repair.
set ::clock_tree_built 1
source flow/common/scenes.tcl

# Setup keeps a margin for the wires to come. Hold is repaired to zero on
# these estimates, and the ECO stage keeps its margin on extracted wires.
# The scan and test enables are held constant in both modes, so later
# repairs never see their nets, and they are repaired here with a fifth of
# each limit kept for the wires to come. Without it one scan enable net (718 um, an inv_1) reached 0.949 ns
# of slew after routing, against 0.9 ns.
if {![info exists ::case_port_repair]} {
  set ::case_port_repair {}
}
estimate_parasitics -placement
repair_design {*}$::case_port_repair -slew_margin 20 -cap_margin 20
source flow/common/gate_enables.tcl
repair_timing -setup -setup_margin 0.1
repair_timing -hold -setup_margin 0.1 -hold_margin 0.0
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "cts: %-10s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area

write_db $::env(LEVEL_BUILD)/cts.odb
write_def $::env(LEVEL_BUILD)/cts.def
