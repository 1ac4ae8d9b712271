source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/cts.odb
source flow/common/timing.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]

# LAYERS
# Clock nets that reach no register or macro are the trunk, and keep to
# Metal5 and TopMetal1 apart from the vias into their pins. The kit's
# TopMetal1 pitch of 2.28 um is below the width and spacing of a trunk wire
# there (3.28 um each), and the global router then leaves the layer out for
# the trunk's rule. TopMetal1 tracks are therefore made at a third of the
# straps' spacing, in line with the straps, so that two tracks between each
# pair of straps keep the rule's spacing to them.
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
set track_pitch [expr {([lindex $straps 1] - [lindex $straps 0]) / 3}]
set track_offset [expr {[lindex $straps 0] % $track_pitch}]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "TopMetal1"} {
    odb::dbTrackGrid_destroy $grid
  }
}
make_tracks TopMetal1 -x_offset [expr {$track_offset / 1000.0}] -x_pitch [expr {$track_pitch / 1000.0}] \
  -y_offset [expr {$track_offset / 1000.0}] -y_pitch [expr {$track_pitch / 1000.0}]

set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# TRUNK RULE
proc reaches_sink {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
      return 1
    }
  }
  return 0
}

proc clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    if {[$inst findITerm $output] ne "NULL"} {
      lappend found {*}[clock_nets [[$inst findITerm $output] getNet]]
    }
  }
  return $found
}

source $::env(BUILD)/grade/clock_trunk_ndr.tcl
set trunk_net_names {}
foreach net [clock_nets [$block findNet clk_core]] {
  if {![reaches_sink $net]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_net_names [$net getName]
  }
}
set trunk_layer_range Metal5-TopMetal1
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}
puts "route: [llength $trunk_net_names] trunk nets on the rule clock_trunk"

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# Cells that repair made larger than their paths need are sized down on
# the global routes' wires, keeping 0.1 ns of setup, before setup and hold
# are repaired once more.
repair_timing -recover_power 100 -setup_margin 0.1
repair_timing -setup -setup_margin 0.05
repair_timing -hold -setup_margin 0.05 -hold_margin 0.0
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
source flow/common/trunk_rounds.tcl

# Rerouted trunks can leave new antenna faults on the nets around them, so
# the repair runs once more on the detailed routes.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 0

set markers 0
set report [open $reports/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $report
puts "route: $markers DRC markers left"

check_antennas -report_file $reports/route_antennas.rpt

# TIMING
extract_parasitics -for_timing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "route: %-10s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt

write_db $::env(LEVEL_BUILD)/route.odb
write_def $::env(LEVEL_BUILD)/route.def
if {$markers > 0} {
  error "route: $markers DRC markers left"
}
