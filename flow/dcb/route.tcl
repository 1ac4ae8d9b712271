source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/cts.odb
source flow/common/timing.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
source flow/common/clock_summary.tcl
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]
set db [ord::get_db]

# LAYERS
# Signals may use TopMetal2 between its straps. Clock nets that reach no
# register, macro or partition are the trunk, and keep to Metal5 and
# TopMetal1 apart from the vias into their pins.
source flow/common/trunk_tracks.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

# TRUNK RULE
proc clock_cell {master} {
  return [expr {[regexp {^sg13g2_(buf|dlygate)} $master] || $master eq "sg13g2_slgcp_1"}]
}

proc reaches_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![clock_cell [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![clock_cell $master]} {
      continue
    }
    set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[clock_nets [$output getNet]]
    }
  }
  return $found
}

source $::env(BUILD)/grade/clock_trunk_ndr.tcl
set trunk_net_names {}
foreach clock {clk_core clk_bx clk_ring} {
  foreach net [clock_nets [[$block findBTerm $clock] getNet]] {
    if {![reaches_sink $net]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend trunk_net_names [$net getName]
    }
  }
}
set trunk_layer_range Metal5-TopMetal1
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}
puts "route: [llength $trunk_net_names] trunk nets on the rule clock_trunk"

# PARTITION ANTENNAS
# The partitions' abstracts carry no antenna areas, so the top's wires into
# and out of them are protected by a diode beside the driver of each
# partition input and beside each gate that a partition output reaches. A
# net into several partitions gets one diode at its driver. disc_i is left
# out: its only wire is the short drop from its buffer in the north band.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
set protected {}
proc place_diode {net inst} {
  global block diode_master diodes protected
  if {[dict exists $protected [$net getName] [$inst getName]]} {
    return
  }
  dict set protected [$net getName] [$inst getName] 1
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  set box [$inst getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  # The scan enable's nets are kept from repairs, and still take a diode.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  incr diodes
}

# A broadcast into several partitions runs long on the top's layers, and the
# partitions' own wires behind their pins add to it (run R27 saw ratios of
# 300 on Metal3 at flush_i and hit_block_i), so each of its partition pins
# also gets a diode just below it.
proc place_pin_diode {net iterm} {
  global block diode_master diodes
  set box [$iterm getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set diode [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  $diode setLocation [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  incr diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcol"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match disc_i* [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          place_diode $net [$other getInst]
        }
      }
      set partitions_reached 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "dcol"} {
          incr partitions_reached
        }
      }
      if {$partitions_reached > 1} {
        place_pin_diode $net $iterm
      }
    } else {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "BLOCK"} {
          place_diode $net [$other getInst]
        }
      }
    }
  }
}

# The clock ports' nets rise from the south pins on TopMetal1 to the first
# buffer of their trees, a long wide wire on a single gate. A diode beside
# that buffer keeps the router from bridging the antenna over TopMetal2.
foreach clock {clk_core clk_bx clk_ring} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      place_diode $net [$iterm getInst]
    }
  }
}
puts "route: $diodes diodes at the partitions' edges and the clock ports' first buffers"
# The clock ports' diodes stand at release 1.1's places (flow/dcb/pin_wires.tcl).
source flow/dcb/pin_wires.tcl
puts "route: [restore_first_diodes [released_diode_nets]] diodes at release 1.1's places"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# Cells that repair made larger than their paths need are sized down on
# the global routes' wires, keeping 0.1 ns of setup, before setup and hold
# are repaired once more.
repair_timing -recover_power 100 -setup_margin 0.1
repair_design -slew_margin 10 -cap_margin 10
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

# CLOSING ANTENNA ROUND
# Rerouting the trunks can leave new antenna faults on the nets around them
# (the test-mode net into the configuration clock gate reached a ratio of 270
# on Metal3), so the repair runs once more on the detailed routes.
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
clock_summary func_slow
clock_summary func_fast
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -scenes {func_fast func_slow shift_fast} -group_path_count 20 -format full_clock_expanded -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt

write_db $::env(LEVEL_BUILD)/route.odb
write_def $::env(LEVEL_BUILD)/route.def
if {$markers > 0} {
  error "route: $markers DRC markers left"
}
