set corner $::env(FLAT_CORNER)
set label "stamp window $corner"
set check $label
set scratch $::env(STAMP_REPORT)

source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# The functional constraints, with the clock trees built. The port budgets
# reach none of the paths measured here, so they count from the clock alone.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
regsub -all {\[at_mean_arrival (\S+)\]} $text {[list -clock \1]} text
set text [string map [list {[file dirname [info script]]} [file normalize [file dirname $::env(FLAT_SDC)]]] $text]
set window_sdc $::env(STAMP_REPORT).sdc
set handle [open $window_sdc w]
puts -nonewline $handle $text
close $handle
read_sdc $window_sdc
set_propagated_clock [all_clocks]

# The discriminators take their arrival from the clk_bx edge, and both the
# discriminators and the Gray count keep their early arrivals, which the
# constraints' hold exceptions drop.
set gray_pins [get_pins {u_bx_track.u_gray_sync.meta*/D u_trig_fifo.u_write_sync.meta*/D u_bx_track.u_reset_sync.meta*/D}]
unset_path_exceptions -hold -from [get_ports disc_i*]
unset_path_exceptions -hold -from [get_clocks clk_bx] -to $gray_pins
set_input_delay 0.0 -clock clk_bx [get_ports disc_i*]

# A bad input for the check's own test: one discriminator arrives later.
if {[info exists ::env(STAMP_LATE_PORT)]} {
  set_input_delay $::env(STAMP_LATE_NS_EXTRA) -clock clk_bx [get_ports $::env(STAMP_LATE_PORT)]
}

# ARRIVALS
proc arrival {pin side} {
  set values [list [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]]
  set values [lsearch -all -inline -not -exact $values {}]
  if {[llength $values] == 0 || ![string is double -strict [lindex $values 0]]} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$values]
}

proc library_margin {pin side} {
  set name [dict get {max "library setup time" min "library hold time"} $side]
  with_output_to_variable text [list report_checks -to $pin -path_delay $side -format full -digits 4]
  if {![regexp "(-?\[0-9.\]+)\\s+\\S+\\s+$name" $text -> value]} {
    return {}
  }
  return [expr {abs($value)}]
}

set faults {}
proc measure {name data_pin} {
  global faults
  regsub {/D$} [get_full_name $data_pin] {/CLK} clock_name
  set clock_pin [get_pins -quiet $clock_name]
  set row [dict create name $name flop [string range [get_full_name $data_pin] 0 end-2]]
  foreach {key pin side} [list data_min $data_pin min data_max $data_pin max clock_min $clock_pin min clock_max $clock_pin max] {
    if {[llength $pin] != 1} {
      lappend faults "$name: no clock pin at its first stage"
      return {}
    }
    set value [expr {[string match clock* $key] ? [get_property $pin arrival_${side}_rise] : [arrival $pin $side]}]
    if {![string is double -strict $value]} {
      lappend faults "$name: no $side arrival at [get_full_name $pin]"
      return {}
    }
    dict set row $key $value
  }
  foreach {key side} {setup max hold min} {
    set value [library_margin $data_pin $side]
    if {$value eq ""} {
      lappend faults "$name: no $key check at [get_full_name $data_pin]"
      return {}
    }
    dict set row $key $value
  }
  return $row
}

# Each discriminator reaches exactly one first synchroniser stage.
set discs {}
foreach port [lsort -dictionary [lmap port [get_ports disc_i*] {get_full_name $port}]] {
  set ends [get_fanout -from [get_ports $port] -flat -endpoints_only]
  set ends [lsearch -all -inline -glob [lmap end $ends {get_full_name $end}] */D]
  if {[llength $ends] != 1 || ![string match {*u_sync.meta*} [lindex $ends 0]]} {
    lappend faults "$port reaches [llength $ends] first stages ([lrange $ends 0 2])"
    continue
  }
  set row [measure $port [get_pins [lindex $ends 0]]]
  if {$row ne ""} {
    lappend discs $row
  }
}

# The crossing count at its synchroniser's first stage.
set counts {}
foreach pin [get_pins u_bx_track.u_gray_sync.meta*/D] {
  set row [measure [get_full_name $pin] $pin]
  if {$row ne ""} {
    lappend counts $row
  }
}
if {[llength $discs] != 512 || [llength $counts] != 8} {
  lappend faults "[llength $discs] of 512 discriminators and [llength $counts] of 8 count bits measured"
}
if {[llength $faults] > 0} {
  puts "FAIL $label: [llength $faults] faults, first: [lindex $faults 0]"
  exit 1
}

# WINDOW
# A count that reaches its first stage at b after clk_bx edge n, sampled
# by a core edge at g, is in the stamp of a discriminator whose first stage
# samples it two core periods later. A rising edge at t after edge n is
# stamped c(n - 1) up to T + b - d + c - g, less the discriminator's setup
# and the count's hold, and c(n) from 2T + b - d + c - g, plus the count's
# setup and the discriminator's hold, where d is the discriminator's path
# and c the core edge at its first stage. Early and late values are taken
# on the side that narrows the promise.
set period [get_property [get_clocks clk_core] period]
set count_early [tcl::mathfunc::min {*}[lmap row $counts {dict get $row data_min}]]
set count_late [tcl::mathfunc::max {*}[lmap row $counts {dict get $row data_max}]]
set gray_early [tcl::mathfunc::min {*}[lmap row $counts {dict get $row clock_min}]]
set gray_late [tcl::mathfunc::max {*}[lmap row $counts {dict get $row clock_max}]]
set gray_setup [tcl::mathfunc::max {*}[lmap row $counts {dict get $row setup}]]
set gray_hold [tcl::mathfunc::max {*}[lmap row $counts {dict get $row hold}]]

set early_bound {}
set late_bound {}
foreach row $discs {
  set early [expr {$period + $count_early - [dict get $row data_max] + [dict get $row clock_min] - $gray_late \
    - [dict get $row setup] - $gray_hold}]
  set late [expr {2 * $period + $count_late - [dict get $row data_min] + [dict get $row clock_max] - $gray_early \
    + $gray_setup + [dict get $row hold]}]
  dict set row early $early
  dict set row late $late
  if {$early_bound eq "" || $early < [lindex $early_bound 0]} {
    set early_bound [list $early [dict get $row name]]
  }
  if {$late_bound eq "" || $late > [lindex $late_bound 0]} {
    set late_bound [list $late [dict get $row name]]
  }
  lappend rows $row
}

# REPORT
set handle [open $::env(STAMP_REPORT) w]
puts $handle "# $label, ns from the clk_bx edge at its pin; core period $period ns"
puts $handle [format "# count: first stage %.3f to %.3f, core edge there %.3f to %.3f, setup %.3f, hold %.3f" \
  $count_early $count_late $gray_early $gray_late $gray_setup $gray_hold]
puts $handle "# input data_min data_max clock_min clock_max setup hold stamped_previous_below stamped_current_from first_stage"
foreach row [concat $counts $rows] {
  set fields [list [dict get $row name]]
  foreach key {data_min data_max clock_min clock_max setup hold early late} {
    lappend fields [expr {[dict exists $row $key] ? [format %.3f [dict get $row $key]] : "-"}]
  }
  lappend fields [dict get $row flop]
  puts $handle [join $fields " "]
}
close $handle

set stated_early $::env(STAMP_EARLY_NS)
set stated_late $::env(STAMP_LATE_NS)
puts [format "%s: stamped c(n-1) below %.3f ns (%s), c(n) from %.3f ns (%s); stated %.1f and %.1f ns" \
  $label {*}$early_bound {*}$late_bound $stated_early $stated_late]
set misses {}
if {[lindex $early_bound 0] < $stated_early} {
  lappend misses [format "c(n-1) only below %.3f ns, under %.1f" [lindex $early_bound 0] $stated_early]
}
if {[lindex $late_bound 0] > $stated_late} {
  lappend misses [format "c(n) only from %.3f ns, over %.1f" [lindex $late_bound 0] $stated_late]
}
if {[llength $misses] > 0} {
  puts "FAIL $label: [join $misses {, }], see $::env(STAMP_REPORT)"
  exit 1
}
puts "PASS $label: within the stated window"
