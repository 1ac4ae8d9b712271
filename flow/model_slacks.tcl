set corner $::env(MODEL_CORNER)

# DESIGN
# The top as its sign-off times it, with each partition as its model.
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_TOP_NETLIST)
link_design $::env(MODEL_TOP)
read_spef $::env(MODEL_TOP_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# PORT REFERENCES
# The register nearest the mean arrival of each clock at the top's own
# registers, as the top's sign-off finds it with the partitions as models.
# Flat timing counts the ports from the same registers.
if {[info exists ::env(MODEL_PORT_REFERENCES)]} {
  set handle [open $::env(MODEL_PORT_REFERENCES) w]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    if {[lsearch -exact $words -reference_pin] < 0} {
      puts "FAIL model slacks $corner: no register gives the mean arrival of [get_name $clock]"
      exit 1
    }
    puts $handle "[get_name $clock] [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]"
  }
  close $handle
}

# SLACK AT THE PARTITIONS' INPUTS
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(MODEL_PARTITION)" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  puts "FAIL model slacks $corner: no instance of $::env(MODEL_PARTITION) in $::env(MODEL_TOP)"
  exit 1
}
set handle [open $::env(MODEL_PIN_SLACKS) w]
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    puts $handle "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
}
close $handle
puts "model slacks $corner: [llength $partitions] partitions written to $::env(MODEL_PIN_SLACKS)"
