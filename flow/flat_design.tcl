# DESIGN
# The top's final netlist holds the partition as a cell, which the
# partition's own final netlist defines, so the link gives one flat design.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  puts "FAIL $check: no instance of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
  exit 1
}

# PARASITICS
# The partition's layout is flat, and its names hold slashes that its
# parasitics keep bare under another divider. The netlist reader escapes
# them, so a copy of the partition's parasitics escapes them too, under the
# usual divider, or its nets are not found.
read_spef $::env(FLAT_TOP_SPEF)
set handle [open $::env(FLAT_PARTITION_SPEF)]
set text [read $handle]
close $handle
if {![regexp -line {^\*DIVIDER (\S)$} $text -> divider]} {
  puts "FAIL $check: $::env(FLAT_PARTITION_SPEF) names no divider"
  exit 1
}
if {$divider ne "/"} {
  set text [string map [list / {\/}] $text]
  regsub -line {^\*DIVIDER \S$} $text {*DIVIDER /} text
}
set partition_spef $scratch.partition.spef
set handle [open $partition_spef w]
puts -nonewline $handle $text
close $handle
unset text
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
file delete $partition_spef
