source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/route.odb
source flow/common/timing.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
source flow/common/eco.tcl
set reports $::env(LEVEL_BUILD)/reports
file mkdir $reports

# LAYERS
# As in the route stage, with the trunk nets held to Metal5 and TopMetal1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set trunk_net_names [eco_trunk_nets]
set trunk_layer_range Metal5-TopMetal1
if {[info exists ::env(FLOW_TRUNK_HOOK)]} {
  source $::env(FLOW_TRUNK_HOOK)
}

# MARGINS
# Timing margins as in the route stage. Sign-off's extraction reads about a
# fifth more slew than this stage's on routed nets, so slew and load are
# repaired wherever they come within a quarter of their limits.
set setup_margin 0.05
set hold_margin 0.03
set eco_limit_margin 25

# BEFORE
set before [eco_before $reports clk_core $trunk_net_names]

# CONSTANT ENABLES
# The scan and test enables are held constant in both modes, so the measure
# never reads the slew of their nets, which sign-off judges. Their trees are
# repaired in a round of their own with the case analysis lifted, and it is
# set again as the constraints give it. One scan enable net (an inv_1 over
# 718 um) read 0.907 ns at sign-off, against 0.9 ns.
set enable_ports [get_ports {scan_en_i test_mode_i}]
set enable_values {func 0 shift 1}
eco_begin_round
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach role {slow fast} {
    set_mode ${mode}_$role
    unset_case_analysis $enable_ports
  }
}
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
eco_step design
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach role {slow fast} {
    set_mode ${mode}_$role
    set_case_analysis [dict get $enable_values $mode] $enable_ports
  }
}
set enabled [eco_end_round $reports]

# LONG NETS
# Sign-off read 0.924 ns of slew on the port net of cfg_mask_i[1], 1,682 um
# from its south pin to a buf_1 in the northern group, where this stage read
# under three quarters of 0.9 ns (run R50). As at the top, every signal net
# with over 1,600 um of routed wire loses its wires for a round of its own,
# design repair cuts it at 800 um with every other net held, and setup is
# repaired on the new buffers before the nets are routed again.
set block [ord::get_db_block]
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
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
  eco_step setup
  foreach net $held {
    $net setDoNotTouch 0
  }
  set enabled [eco_end_round $reports]
}

# REPAIR
# A round repairs what the last measure found, routes the touched nets again
# and measures anew, three rounds at most.
set now $enabled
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
  set last $now
  set now [eco_end_round $reports]
  if {![eco_progress $last $now]} {
    break
  }
}

# AFTER
eco_after $reports dcol $before $now
