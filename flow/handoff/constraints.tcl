source flow/handoff/load.tcl
set mode $::env(VIEW_MODE)
set label "$::env(TOP) $mode $corner"
set stem $::env(HANDOFF_WORK)/$::env(TOP)_${mode}_$corner

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ENDPOINT SLACK
# Every port, register data pin and asynchronous pin, for the check of the
# plain copy in a session of its own
set handle [open $stem.endpoints w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  puts $handle "pin [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $handle

# PLAIN COPY
# The port budgets count from the clock's arrival at a register of the
# block, which the constraints name as a reference pin. That pin means
# nothing to the chip, so each delay takes the pin's arrival at this corner
# instead, late for a launch and early for a capture, and then counts from
# the clock port. The copy loses only the reference pin's common path credit.
write_sdc -digits 6 $stem.raw.sdc
set handle [open $stem.raw.sdc]
set raw [read $handle]
close $handle

set record [open $stem.record w]
set lines {}
set references [dict create]
foreach line [split $raw \n] {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
        $line -> command value head name tail]} {
    if {[string match *reference_pin* $line]} {
      error "handoff: $label has a reference pin that the copy cannot read: $line"
    }
    lappend lines $line
    continue
  }
  if {[string match *-clock_fall* $line] || [regexp -all -- {-(min|max)\M} $line] != 1} {
    error "handoff: $label has a port delay without one -min or -max on the rising edge: $line"
  }
  set side [expr {[string match "* -max *" " $head $tail "] ? "max" : "min"}]
  set pin [get_pins $name]
  if {$command eq "set_input_delay"} {
    set arrival [get_property $pin arrival_${side}_rise]
    set plain [expr {$value + $arrival}]
  } else {
    set arrival [get_property $pin arrival_[expr {$side eq "max" ? "min" : "max"}]_rise]
    set plain [expr {$value - $arrival}]
  }
  regexp {\[get_clocks \{([^\}]*)\}\]} $head -> clock
  regexp {\[get_ports \{([^\}]*)\}\]} $tail -> port
  dict set references $name $clock
  puts $record "budget $clock $port [lindex [split $command _] 1] $side $value $plain"
  lappend lines "$command [format %.6f $plain] $head $tail"
}

# Reference pins and their spread, which bounds the lost credit
set spread 0.0
dict for {name clock} $references {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set spread [expr {max($spread, $late - $early)}]
  puts $record "reference $clock $name $early $late"
}
puts $record "spread $spread"

set handle [open $stem.sdc w]
puts $handle [lindex $lines 0]
puts $handle "# $::env(TOP), $mode mode, $corner corner. Port delays count from the clock port, with the"
puts $handle "# block's clock arrival at this corner folded in. They read without other scripts and name no internal pin."
puts -nonewline $handle [join [lrange $lines 1 end] \n]
close $handle

# INSERTION DELAY
# Plain delays without the derates, as in the timing model, at the rising
# edge. The partitions' own trees count from their models.
if {$mode eq "func"} {
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {report_clock_latency -clocks $clock -include_internal_latency -digits 4}
    set report [split $text \n]
    set earliest ""
    set pins {}
    foreach line [lrange $report [lsearch $report "rise -> rise"] end] {
      if {[regexp {network latency (\S+)$} $line -> pin]} {
        lappend pins $pin
      }
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
        break
      }
    }
    if {$earliest eq "" || [llength $pins] == 0} {
      error "handoff: $label has no latency report for $name:\n$text"
    }
    set early_pin [lindex $pins 0]
    set late_pin [lindex $pins end]
    puts $record "insertion $name $earliest $latest $early_pin $late_pin"
  }
}
close $record
puts "handoff: $label, [dict size $references] reference pins folded in, spread up to [format %.4f $spread] ns"
