source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/route.odb
source flow/common/timing.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
source flow/common/eco.tcl
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# LAYERS
# As in the route stage, with the trunk nets held to Metal5 and TopMetal1
set_routing_layers -signal Metal2-TopMetal2 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal2 0.15

set trunk_net_names [eco_trunk_nets]
set trunk_layer_range Metal5-TopMetal1
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}

# RELEASED PIN WIRES
# Every port net whose cells stand as in release 1.1 takes release 1.1's
# wires back as fixed wiring (flow/dcb/pin_wires.tcl), and the router lays
# the nets that crossed them again. The fixed wires are no trunk runs to mend.
source flow/dcb/pin_wires.tcl
lassign [restore_pin_wires] restored_pin_nets differ
puts "eco: release 1.1's wires on [llength $restored_pin_nets] port nets; cells differ on [llength $differ]: [join $differ {, }]"
detailed_route -output_drc $reports/pin_wires_drc.rpt -droute_end_iter 64 -verbose 0
set pin_wire_moves [clear_pin_wire_conflicts $reports/pin_wires_drc.rpt $restored_pin_nets]
puts "eco: [llength $pin_wire_moves] cells moved from under release 1.1's wires: [join $pin_wire_moves {, }]"
set trunk_net_names [lmap name $trunk_net_names {
  if {$name in $restored_pin_nets} continue
  set name
}]

# PARTITION ANTENNAS
# The route stage protects the top's wires into and out of the partitions,
# whose abstracts carry no antenna areas, by a diode beside the driver of
# each partition input and beside each gate that a partition output reaches.
# A repair that puts a new driver or gate on such a net gives it a diode in
# the same way. A diode already on the net within 20 um counts.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set diode_index 0
foreach inst [$block getInsts] {
  if {[regexp {^partition_antenna_(\d+)$} [$inst getName] -> index]} {
    set diode_index [expr {max($diode_index, $index + 1)}]
  }
}

proc has_diode {net inst} {
  global diode_reach
  set box [$inst getBBox]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set diode [[$iterm getInst] getBBox]
    if {[$diode xMin] <= [$box xMax] + $diode_reach && [$diode xMax] >= [$box xMin] - $diode_reach &&
        [$diode yMin] <= [$box yMax] + $diode_reach && [$diode yMax] >= [$box yMin] - $diode_reach} {
      return 1
    }
  }
  return 0
}

proc partition_diodes {names} {
  global block diode_master diode_index
  set added 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set into 0
    set out_of 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "dcol" && ![string match disc_i* [[$iterm getMTerm] getName]]} {
        if {[$iterm isInputSignal]} {
          set into 1
        } else {
          set out_of 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {!(($into && [$iterm isOutputSignal]) || ($out_of && [$iterm isInputSignal])) || [has_diode $net $inst]} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master partition_antenna_$diode_index]
      incr diode_index
      set box [$inst getBBox]
      $diode setLocation [$box xMax] [$box yMin]
      $diode setPlacementStatus PLACED
      # The scan enable's nets are kept from repairs, and still take a diode.
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
      incr added
    }
  }
  return $added
}

# MARGINS
# Sign-off's extraction reads up to a third more slew than this stage's on
# routed nets (run R30 saw 0.98 ns where this stage saw under 0.68), so slew
# and load are repaired wherever they come within 35% of their limits. This
# stage times nominal wires, while flat timing of the assembled block takes
# the capacitance 1.12 times at slow, as the views do, and reads some paths
# up to 0.25 ns later (release 1.5's first layout: -0.065 ns flat against
# +0.158 ns here; after a repair to 0.25 ns, -0.002 ns on a path inside the
# top), so setup is repaired to 0.35 ns.
set setup_margin 0.35
set hold_margin 0.05
set eco_limit_margin 35

# BEFORE
set before [eco_before $reports {clk_core clk_bx clk_ring} $trunk_net_names]
set now $before

# LONG NETS
# Sign-off read 0.954 ns of slew on a 1,674 um net from a partition's output
# into the merge, behind an sg13g2_buf_8, where this stage read 0.451 ns
# (run R46); that net had 1,895 um of routed wire, and no shorter net read
# over the limit. Every signal net with over 1,600 um of routed wire loses
# its wires for a round of its own, so that design repair cuts it at 800 um
# as it cuts a net that is not routed yet, and setup is repaired on the new
# buffers before the nets are routed again. Every other net is held for the
# round. With 1,000 um and the whole design open to the repair, the round
# rerouted 564 nets and the trunk mending that followed diverged (layout
# L8), and at 1,600 um it rerouted 555 nets and left 0.051 ns of setup
# (layout L9).
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL"
      && [[$net getWire] getLength] > 1600 * [$block getDbUnitsPerMicron]} {
    lappend long_nets $net
  }
}
puts "eco: [llength $long_nets] nets over 1,600 um of wire"
if {[llength $long_nets] > 0} {
  eco_begin_round
  foreach net $long_nets {
    odb::dbWire_destroy [$net getWire]
  }
  set ::eco_unrouted_nets [lmap net $long_nets {$net getName}]
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && $net ni $long_nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -max_wire_length 800 -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  eco_step design
  repair_timing -setup -setup_margin 0.15 -skip_cell_moves -skip_placing_again
  eco_step setup
  foreach net $held {
    $net setDoNotTouch 0
  }
  set diodes [partition_diodes [eco_touched_nets $eco_round_cells $eco_round_pins]]
  dict set eco_round partition_diodes $diodes
  puts "eco: $diodes diodes on the partitions' nets"
  set now [eco_end_round $reports]
}

# REPAIR
# A round repairs what the last measure found, routes the touched nets again
# and measures anew, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set need_design [expr {[eco_limit_count [dict get $now limits] free $eco_limit_margin] > 0}]
  set need_setup [expr {[eco_worst $now setup] < $setup_margin}]
  set need_hold [expr {[eco_worst $now hold] < $hold_margin}]
  if {!($need_design || $need_setup || $need_hold) && [dict get $now antennas] + [dict get $now drc] + [dict get $now trunks] == 0} {
    break
  }
  eco_begin_round
  if {$need_design} {
    repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
    eco_step design
  }
  if {$need_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_remap -skip_gate_cloning
    eco_step setup
  }
  if {$need_hold} {
    repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    eco_step hold
  }
  set diodes [partition_diodes [eco_touched_nets $eco_round_cells $eco_round_pins]]
  dict set eco_round partition_diodes $diodes
  puts "eco: $diodes diodes on the partitions' nets"
  set last $now
  set now [eco_end_round $reports]
  if {![eco_progress $last $now]} {
    break
  }
}

# AFTER
eco_after $reports dcb $before $now
