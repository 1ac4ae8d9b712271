source flow/common/libraries.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb
source flow/common/timing.tcl
set views $::env(LEVEL_BUILD)/views
file mkdir $views

# ABSTRACT
# Each layer that the partition uses is closed over its whole outline, so the
# top keeps its own wires off the partition's routing, which is not yet there.
write_abstract_lef -bloat_occupied_layers $views/dcol.lef

# On TopMetal1 the obstruction would also cover the supply straps, which are
# the partition's pins, and the top's grid then puts no via on them, even with
# the straps cut out of it. TopMetal1 is left open here, and the top closes it
# between the straps once its grid is built.
set handle [open $views/dcol.lef]
set lef [read $handle]
close $handle
set start [string first "\n  OBS\n" $lef]
set obstructions [string range $lef $start end]
if {$start < 0 || ![regsub {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^;]*;\n)+} $obstructions "\n" obstructions]} {
  error "views: the abstract has no TopMetal1 obstruction to leave out"
}
set handle [open $views/dcol.lef w]
puts -nonewline $handle "[string range $lef 0 [expr {$start - 1}]]$obstructions"
close $handle

# TIMING MODEL
# The top derates the model's delay arcs like any cell's, but not its setup
# and hold arcs, so those come from a second model written with the derates
# in force.
estimate_parasitics -placement
write_timing_model -library_name dcol_slow -cell_name dcol $views/model_derated_slow.lib
unset_timing_derate
write_timing_model -library_name dcol_slow -cell_name dcol $views/model_plain_slow.lib

# AREA
# The block's utilization counts the partition's cells and macros, without
# fill, decap, antenna diodes or taps, which the outline alone does not tell.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set handle [open $views/dcol_area.tcl w]
puts $handle "set partition_stage $::env(VIEW_STAGE)"
puts $handle "set partition_cell_area [format %.3f $cell_area]"
puts $handle "set partition_macro_area [format %.3f $macro_area]"
close $handle
puts "views: dcol from $::env(VIEW_STAGE), cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
