read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)

# The layout is flat and its names hold slashes, so the parasitics give
# another divider, which the timer takes while it reads them.
set handle [open $::env(SLEW_SPEF)]
while {[gets $handle line] >= 0 && ![regexp {^\*DIVIDER (\S)} $line -> divider]} {}
close $handle
sta::set_path_divider $divider
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(SLEW_ROLE)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(BUILD)/grade/grade_timing.tcl
set limit $grade_max_clock_transition
set label "$::env(SLEW_CORNER) $::env(SLEW_MODE)"

# TREE PINS
# The tree runs from each clock port through buffers and clock gates. Every
# pin on its nets is measured: drivers, inputs of the tree's cells and the
# clock pins of registers and macros.
set block [ord::get_db_block]

proc tree_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [$inst findITerm X]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[tree_pins [$output getNet]]
    }
  }
  return $found
}

set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend pins {*}[tree_pins [$port getNet]]
  }
}
set pins [lsort -unique $pins]

# A tree net without parasitics would show too sharp an edge.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $unannotated \n] {
  if {[string trim $line] in $pins} {
    lappend bare [string trim $line]
  }
}
if {[llength $bare] > 0} {
  puts "FAIL clock slew $label: [llength $bare] tree drivers have no parasitics, first [lindex $bare 0]"
  exit 1
}

# SLEW
set report [open $::env(SLEW_REPORT) w]
puts $report [format "%-70s %8s" pin slew_ns]
set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $report [format "%-70s %8.3f%s" $name $slew [expr {$slew > $limit ? "  OVER" : ""}]]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
  }
}
close $report

# INSERTION DELAY AND SKEW
# Latency is read without the derates, at the rising edge of every register
# clock pin of the tree.
unset_timing_derate
set arrivals {}
foreach name $pins {
  set pin [get_pins $name]
  if {[get_property $pin is_register_clock]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock tree %-12s %5d pins, %4d clock pins of registers and macros, latency %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
  $label [llength $pins] [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]

if {$over > 0} {
  puts [format "FAIL clock slew %s: %d of %d tree pins over %.3f ns, worst %.3f ns at %s" $label $over [llength $pins] $limit $worst $worst_pin]
  exit 1
}
puts [format "PASS clock slew %s: worst %.3f ns at %s, limit %.3f ns" $label $worst $worst_pin $limit]
