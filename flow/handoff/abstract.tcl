set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(LEVEL_BUILD)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# KEEP-OUT
# The layout closes the southeast keep-out to its own tools with a placement
# blockage and an obstruction on every layer, on Metal5 and TopMetal1 with a
# margin. The chip places the monitor there, so these are taken out of the
# abstract, which then holds nothing in it. The keep-out itself is the
# blockage's rectangle.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    if {$keepout ne ""} {
      error "abstract: two keep-out blockages"
    }
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$keepout eq ""} {
  error "abstract: $::env(TOP) has no keep-out blockage at the southeast corner"
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    if {[$box xMin] > [lindex $keepout 0] || [$box yMax] < [lindex $keepout 3]} {
      error "abstract: an obstruction at the southeast corner is smaller than the keep-out"
    }
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed == 0} {
  error "abstract: $::env(TOP) has no keep-out obstruction at the southeast corner"
}

# ABSTRACT
# The obstructions follow the block's own shapes, grown until they merge.
write_abstract_lef $::env(VIEW_LEF)

set handle [open $::env(VIEW_RECORD) w]
puts $handle "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
puts $handle "keepout [lmap value $keepout {expr {$value / double($dbu)}}]"
close $handle
puts "abstract: $::env(TOP), keep-out [lmap value $keepout {expr {$value / double($dbu)}}] um left open on $removed layers"
