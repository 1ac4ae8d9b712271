source flow/handoff/load.tcl

# CONSTRAINTS
# The model is written from a copy of the functional constraints without
# set_driving_cell, which would count the port's driver into every arc. The
# copy sources the grade from the constraints folder.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
set source [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    continue
  }
  lappend lines [string map [list {[file dirname [info script]]} [file normalize [file dirname $::env(SDC_FILE)]]] $line]
}
close $source
set model_sdc $::env(HANDOFF_WORK)/$::env(TOP)_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
# The chip derates the model's delay arcs like any cell's, but not its setup
# and hold arcs, so those come from a second model written with the derates
# in force.
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEW_MODEL_DERATED)
unset_timing_derate
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEW_MODEL_PLAIN)
puts "handoff: $::env(TOP) model at the $corner corner, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
