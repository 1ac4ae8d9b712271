set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label "$mode $corner"
set check "flat timing $label"
set scratch $::env(FLAT_REPORT)

source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# The top's constraints are read as signed off, with the clock trees built.
# Its port budgets count from the register nearest the mean clock arrival at
# the top's own registers, which its sign-off finds with the partitions as
# models. Here the partitions' registers would move that mean, so a copy of
# the constraints names the registers that such a session found.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set references {}
set handle [open $::env(FLAT_PORT_REFERENCES)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} {
    dict set references {*}$line
  } elseif {[string trim $line] ne ""} {
    puts "FAIL flat timing $label: $::env(FLAT_PORT_REFERENCES) has a line that is not 'clock pin': $line"
    exit 1
  }
}
close $handle
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text] {
  if {![dict exists $references $clock]} {
    puts "FAIL flat timing $label: $::env(FLAT_PORT_REFERENCES) names no register for $clock"
    exit 1
  }
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} [dict get $references $clock]]
  if {[llength [get_pins -quiet $pattern]] != 1} {
    puts "FAIL flat timing $label: the reference register [dict get $references $clock] of $clock is not one pin here"
    exit 1
  }
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"] $text]
}
set text [string map [list {[file dirname [info script]]} [file normalize [file dirname $::env(FLAT_SDC)]]] $text]
set flat_sdc $::env(FLAT_REPORT).sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $flat_sdc
set_propagated_clock [all_clocks]

# Every net that a cell drives must have its wires. Outputs that reach no
# load, such as the write ports' read data of the queue macros, have none.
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
  puts "FAIL flat timing $label: [llength $bare] drivers without parasitics, first [lindex $bare 0]"
  exit 1
}

# SLACK
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $report.setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $report.hold.rpt
report_check_types -recovery -removal -violators -digits 3 > $report.checks.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# CLOCK BALANCE
# Mean clk_core arrival, midway between early and late, at the top's
# registers and at each partition's.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

if {[llength [get_clocks -quiet clk_core]] > 0} {
  set groups [dict create top {}]
  foreach partition $partitions {
    dict set groups $partition {}
  }
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set owner top
    foreach partition $partitions {
      if {[string first "$partition/" [get_full_name $pin]] == 0} {
        set owner $partition
      }
    }
    dict lappend groups $owner $pin
  }
  set top_mean [mean_arrival [dict get $groups top]]
  dict for {owner pins} $groups {
    set mean [mean_arrival $pins]
    puts [format "flat timing %s: clk_core at %-8s %6d registers, mean arrival %.3f ns, %+.3f ns from the top's" \
      $label $owner [llength $pins] $mean [expr {$mean - $top_mean}]]
  }
}

# SLACK AT THE PARTITIONS' INPUTS
# The worst slack of the loads that each input pin of a partition drives,
# against which the partition's timing model is compared.
if {[info exists ::env(FLAT_PIN_SLACKS)]} {
  set handle [open $::env(FLAT_PIN_SLACKS) w]
  foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set worst {}
      foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
          continue
        }
        foreach side {max min} {
          set slack [get_property $load slack_$side]
          if {[string is double -strict $slack] && (![dict exists $worst $side] || $slack < [dict get $worst $side])} {
            dict set worst $side $slack
          }
        }
      }
      puts $handle "[get_full_name $pin] [expr {[dict exists $worst max] ? [dict get $worst max] : "none"}] [expr {[dict exists $worst min] ? [dict get $worst min] : "none"}]"
    }
  }
  close $handle
}

puts [format "flat timing %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $label $setup $tns $hold $hold_tns]
set faults {}
if {$setup < 0} {
  lappend faults "setup [format %.3f $setup] ns"
}
if {$hold < 0} {
  lappend faults "hold [format %.3f $hold] ns"
}
if {[llength $faults] > 0} {
  puts "FAIL flat timing $label: [join $faults {, }], see $report.setup.rpt and $report.hold.rpt"
  exit 1
}
puts "PASS flat timing $label: no negative slack"
