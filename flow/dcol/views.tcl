set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# One corner is loaded in each session, because with several the fast view
# takes the slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_BUILD)/final.odb

# PARASITICS
# The extraction rules are nominal. The slow and fast views scale the
# capacitance by 1.12 and 0.88, the spread of the kit's other rule sets. The
# layout is flat, so a slash belongs to a name, and the divider becomes |.
source $::env(FLOW_TOOL_HOOK)
extract_parasitics
write_spef $views/$::env(TOP)_nominal.spef
set handle [open $views/$::env(TOP)_nominal.spef]
set text [read $handle]
close $handle
file delete $views/$::env(TOP)_nominal.spef
if {![regexp -line {^\*C_UNIT (\S+) PF$} $text -> unit]} {
  error "views: the extracted SPEF has no capacitance unit in pF"
}
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set text [regsub -line {^\*C_UNIT \S+ PF$} $text "*C_UNIT [expr {$unit * $scale}] PF"]
set text [regsub -line {^\*DIVIDER /$} $text "*DIVIDER |"]
set handle [open $views/$::env(TOP)_$corner.spef w]
puts -nonewline $handle $text
close $handle
read_spef $views/$::env(TOP)_$corner.spef

# CONSTRAINTS
# The model is written from a copy of the functional constraints without
# set_driving_cell, which would count the port's driver into every arc. The
# copy sources the grade from the constraints folder.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set source [open $::env(SDC_FILE)]
set lines {}
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    continue
  }
  lappend lines [string map [list {[file dirname [info script]]} [file normalize [file dirname $::env(SDC_FILE)]]] $line]
}
close $source
set model_sdc $views/$::env(TOP)_model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $model_sdc

# TIMING MODEL
# The top derates the model's delay arcs like any cell's, but not its setup
# and hold arcs, which hold the partition's own paths. Those are taken from a
# second model written with the derates in force, so that they count them
# as flat timing does.
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/model_derated_$corner.lib
unset_timing_derate
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/model_plain_$corner.lib

# CONSTRAINTS AS READ
foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  read_sdc $sdc
  write_sdc $views/$::env(TOP)_${mode}_$corner.sdc
}

# ABSTRACT AND NETLIST
if {$corner eq "typ"} {
  write_abstract_lef $views/$::env(TOP).lef
  file copy -force $::env(LEVEL_BUILD)/final.v $views/$::env(TOP).v
}
