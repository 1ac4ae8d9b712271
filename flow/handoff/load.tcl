set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

# DESIGN
# Only the corner's own libraries are read, because with several corners
# loaded a model takes the slow corner's delays.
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
# Every driver with a load must have its wires. Outputs that reach nothing,
# such as the read data of the queue macros' write ports, have none.
read_spef $::env(VIEW_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [llength [get_pins -quiet $name]] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  puts "FAIL handoff $::env(TOP) $corner: [llength $bare] drivers without parasitics in $::env(VIEW_SPEF), first [lindex $bare 0]"
  exit 1
}

set role [dict get {slow slow typ typical fast fast} $corner]
