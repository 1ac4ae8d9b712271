source flow/handoff/load.tcl
set mode $::env(VIEW_MODE)
set label "$::env(TOP) $mode $corner"
set plain $::env(PLAIN_SDC)
set stem $::env(HANDOFF_WORK)/$::env(TOP)_${mode}_$corner

# READ ALONE
# The copy must stand on its own, so the session has neither the sign-off
# command's SDC procedures nor the corner's role, and the file may call no
# script and hold no Tcl.
unset -nocomplain ::env(SIGNOFF_ROLE) ::clock_tree_built
set handle [open $plain]
set text [read $handle]
close $handle
foreach pattern {{^\s*source\M} {::env} {\[expr\M} {reference_pin} {^\s*(proc|set|if|foreach)\s}} {
  if {[regexp -line -- $pattern $text line]} {
    puts "FAIL plain sdc $label: $plain holds '[string trim $line]'"
    exit 1
  }
}
if {[catch {read_sdc $plain} message]} {
  puts "FAIL plain sdc $label: $plain does not read: $message"
  exit 1
}

# SLACK AGAINST THE SIGNED-OFF CONSTRAINTS
# Every endpoint must be timed as before. The copy may be more pessimistic by
# no more than the spread of the reference pins' arrival, the most common path
# credit they can have given, and never optimistic.
set handle [open $stem.record]
regexp -line {^spread (\S+)$} [read $handle] -> spread
close $handle
set tolerance 0.0001
set count 0
set optimistic {}
set pessimistic {}
set changed {}
set worst 0.0
set handle [open $stem.endpoints]
while {[gets $handle line] >= 0} {
  lassign $line kind name before_max before_min
  set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
  foreach side {max min} before [list $before_max $before_min] {
    set after [get_property $object slack_$side]
    if {($before eq "INF") != ($after eq "INF")} {
      lappend changed "$name $side $before to $after"
      continue
    }
    if {$before eq "INF"} {
      continue
    }
    set gain [expr {$after - $before}]
    if {$gain > $tolerance} {
      lappend optimistic "$name $side [format %+.4f $gain] ns"
    } elseif {$gain < -$spread - $tolerance} {
      lappend pessimistic "$name $side [format %+.4f $gain] ns"
    }
    set worst [expr {min($worst, $gain)}]
  }
  incr count
}
close $handle

set faults {}
foreach {kind list} [list "timed otherwise" $changed optimistic $optimistic "more pessimistic than the spread" $pessimistic] {
  if {[llength $list] > 0} {
    lappend faults "[llength $list] $kind, first [lindex $list 0]"
  }
}
if {[llength $faults] > 0} {
  puts "FAIL plain sdc $label: [join $faults {; }]"
  exit 1
}
puts [format "PASS plain sdc %s: %d endpoints as signed off, at most %.4f ns more pessimistic (spread %.4f ns)" \
  $label $count [expr {-$worst}] $spread]
