set step $::env(SUMMARY_STEP)
set level $::env(SUMMARY_LEVEL)

proc fail {label message} {
  puts "FAIL timing summary $label: $message"
  exit 1
}

# A report's text, with its errors raised rather than kept in the text
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# PATH REPORTS
# Reads the text of report_checks -format full_clock_expanded, one dict a
# path. Every line must be understood, and the terms read from a path must
# add up to its own arrival, required time and slack, or the report is
# refused.
set number {-?[0-9]+\.[0-9]+}
set known_terms {
  {clock source latency} {clock network delay (propagated)} {clock network delay (ideal)}
  {input external delay} {output external delay} {clock uncertainty} {clock reconvergence pessimism}
  {library setup time} {library hold time} {library recovery time} {library removal time}
  {clock gating setup time} {clock gating hold time} max_delay min_delay
}

proc parse_paths {text source} {
  set paths {}
  set block {}
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line]} {
      if {[llength $block] > 0} {
        lappend paths [parse_path $block $source]
      }
      set block [list $line]
    } elseif {[llength $block] > 0} {
      lappend block $line
    } elseif {[string trim $line] ni {"" "No paths found."} && ![regexp {^Warning( [0-9]+)?: } $line]} {
      error "$source: unreadable line before the first path: $line"
    }
  }
  if {[llength $block] > 0} {
    lappend paths [parse_path $block $source]
  }
  return $paths
}

proc parse_path {lines source} {
  global number known_terms
  set path [dict create lines $lines]
  set section header
  set points {}
  set row -1
  foreach line $lines {
    incr row
    set trimmed [string trim $line]
    if {$section eq "header"} {
      if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
        dict set path start $name
        dict set path start_port [string match "*input port*" $rest]
      } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
        dict set path end $name
      } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
        dict set path group $group
      } elseif {[regexp {^Path Type: (max|min)$} $line -> side]} {
        dict set path side $side
      } elseif {[regexp {^\s+Delay\s+Time\s+Description$} $line]} {
        set section launch
      } elseif {$trimmed ne "" && ![regexp {^\s+\(.*\)$} $line]} {
        error "$source: unreadable header line: $line"
      }
      continue
    }
    if {$trimmed eq "" || [regexp {^-+$} $trimmed]} {
      if {$section eq "capture" && [dict exists $path required]} {
        set section summary
      }
      continue
    }
    if {[regexp "^($number)\\s+data arrival time\$" $trimmed -> time]} {
      if {$section eq "launch"} {
        dict set path arrival $time
        set section capture
      }
    } elseif {[regexp "^($number)\\s+data required time\$" $trimmed -> time]} {
      if {$section eq "capture"} {
        dict set path required $time
      }
    } elseif {[regexp "^($number)\\s+slack \\((MET|VIOLATED)\\)\$" $trimmed -> slack]} {
      dict set path slack $slack
    } elseif {$section in {launch capture} && [regexp "^($number)\\s+($number)\\s+(?:(\[v^\])\\s+)?(.+)\$" $trimmed -> delay time mark what]} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
        set type edge
      } elseif {$what in $known_terms} {
        set type term
      } elseif {$mark ne "" && [regexp {^\S+ \(\S+\)$} $what]} {
        set type pin
      } else {
        error "$source: unknown line in the path to [dict get $path end]: $line"
      }
      lappend points [dict create section $section delay $delay time $time type $type what $what row $row]
    } else {
      error "$source: unreadable line in the path to [dict get $path end]: $line"
    }
  }
  foreach key {start end group side arrival required slack} {
    if {![dict exists $path $key]} {
      error "$source: a path lacks its $key: [lindex $lines 0]"
    }
  }
  dict set path points $points
  return [split_terms $path $source]
}

# Launch clock, input delay, data path, capture clock and the check's own terms
proc split_terms {path source} {
  set launch {}
  set capture {}
  foreach point [dict get $path points] {
    lappend [dict get $point section] $point
  }
  set end [dict get $path end]
  set label "$source, path to $end"

  # launch
  set edge ""
  if {[dict get [lindex $launch 0] type] eq "edge"} {
    set edge [dict get [lindex $launch 0] time]
  }
  set first -1
  if {[dict get $path start_port]} {
    set first [lsearch -exact [lmap point $launch {dict get $point what}] {input external delay}]
  } else {
    set index 0
    foreach point $launch {
      if {[dict get $point type] eq "pin" && [string first "[dict get $path start]/" [dict get $point what]] == 0} {
        set first $index
        break
      }
      incr index
    }
  }
  if {$first < 0} {
    error "$label: the launch point of [dict get $path start] is not in the path"
  }
  set start_point [lindex $launch $first]
  set input_delay 0.0
  set launch_insertion ""
  if {[dict get $path start_port]} {
    set input_delay [dict get $start_point delay]
    if {$edge ne ""} {
      set launch_insertion [expr {[dict get [lindex $launch $first-1] time] - $edge}]
    }
  } elseif {$edge ne ""} {
    set launch_insertion [expr {[dict get $start_point time] - $edge}]
  }
  set data_path [expr {[dict get $path arrival] - [dict get $start_point time]}]
  set launch_rows {}
  foreach point [lrange $launch 0 $first-1] {
    if {[dict get $point type] eq "pin"} {
      lappend launch_rows [dict get $point row]
    }
  }
  if {[dict get $path start_port]} {
    set launch_rows [lrange $launch_rows 0 end-1]
  }
  set stages {}
  foreach point [lrange $launch $first+1 end] {
    if {[dict get $point type] ne "pin"} {
      error "$label: unexpected [dict get $point what] in the data path"
    }
    lappend stages [list [dict get $point delay] [dict get $point what]]
  }
  set stages [lsort -real -decreasing -index 0 $stages]

  # capture
  set capture_edge ""
  set capture_rows {}
  set path_delay ""
  set capture_insertion ""
  set last_clock_time ""
  set terms [dict create uncertainty 0.0 crpr 0.0 check 0.0 check_label "" external 0.0]
  foreach point $capture {
    set what [dict get $point what]
    switch -glob -- [dict get $point type],$what {
      edge,* {set capture_edge [dict get $point time]}
      term,max_delay - term,min_delay {set path_delay [dict get $point delay]}
      term,clock\ source\ latency - term,clock\ network\ delay* {set last_clock_time [dict get $point time]}
      pin,* {
        set last_clock_time [dict get $point time]
        lappend capture_rows [dict get $point row]
      }
      term,clock\ uncertainty {dict set terms uncertainty [dict get $point delay]}
      term,clock\ reconvergence\ pessimism {dict set terms crpr [dict get $point delay]}
      term,output\ external\ delay {dict set terms external [dict get $point delay]}
      term,library* - term,clock\ gating* {
        dict set terms check [dict get $point delay]
        dict set terms check_label $what
      }
      default {error "$label: unexpected $what in the capture path"}
    }
  }
  if {$capture_edge eq "" && $path_delay eq ""} {
    error "$label: the required time has neither a clock edge nor a path delay"
  }
  if {$capture_edge ne "" && $last_clock_time ne ""} {
    set capture_insertion [expr {$last_clock_time - $capture_edge}]
  }
  set base [expr {$capture_edge ne "" ? $capture_edge : $path_delay}]
  set sum [expr {$base + ($capture_insertion eq "" ? 0.0 : $capture_insertion) + [dict get $terms uncertainty] \
    + [dict get $terms crpr] + [dict get $terms check] + [dict get $terms external]}]
  if {abs($sum - [dict get $path required]) > 0.004} {
    error "$label: the capture terms add up to $sum ns, not to the required [dict get $path required] ns"
  }

  # kind and slack
  set kind [dict get {max setup min hold} [dict get $path side]]
  if {[string match "library recovery*" [dict get $terms check_label]]} {
    set kind recovery
  } elseif {[string match "library removal*" [dict get $terms check_label]]} {
    set kind removal
  }
  set margin [expr {[dict get $path side] eq "max" ? [dict get $path required] - [dict get $path arrival] \
    : [dict get $path arrival] - [dict get $path required]}]
  if {abs($margin - [dict get $path slack]) > 0.0015} {
    error "$label: slack [dict get $path slack] ns does not match its arrival and required times"
  }

  dict set path kind $kind
  dict set path launch_insertion $launch_insertion
  dict set path input_delay $input_delay
  dict set path data_path $data_path
  dict set path stages $stages
  dict set path path_delay $path_delay
  dict set path capture_insertion $capture_insertion
  dict set path clock_rows [concat $launch_rows [lrange $capture_rows 0 end-1]]
  return [dict merge $path $terms]
}

# The worst path of each kind among those given
proc worst_of {paths kinds} {
  set worst {}
  foreach path $paths {
    if {[dict get $path kind] in $kinds && ([llength $worst] == 0 || [dict get $path slack] < [dict get $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

# The report's lines with each run of clock tree pins folded after its first
proc excerpt {path} {
  set text {}
  set run {}
  set row -1
  foreach line [dict get $path lines] {
    incr row
    if {$row in [dict get $path clock_rows]} {
      lappend run $line
      continue
    }
    lappend text {*}[lrange $run 0 0]
    if {[llength $run] > 1} {
      lappend text [format "%17s   ... %d more clock tree stages" "" [expr {[llength $run] - 1}]]
    }
    set run {}
    lappend text $line
  }
  return [string trimright [join $text \n]]
}

if {$step eq "measure"} {
  set mode $::env(SUMMARY_MODE)
  set corner $::env(SUMMARY_CORNER)
  set label "$level $mode $corner"
  set side [dict get {slow max fast min} $corner]

  # DESIGN
  foreach file [list $::env(SUMMARY_NETLIST) $::env(SUMMARY_SPEF) $::env(SUMMARY_SDC) {*}$::env(SUMMARY_LIBS)] {
    if {![file readable $file]} {
      fail $label "$file is missing"
    }
  }
  foreach lib $::env(SUMMARY_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(SUMMARY_NETLIST)
  link_design $level
  read_spef $::env(SUMMARY_SPEF)

  # Every driver with a load must have its wires. A name that holds a slash
  # of the flat layout is looked up again with the slash escaped.
  set bare {}
  foreach line [split [report_text report_parasitic_annotation -report_unannotated] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set cut [string last / $name]
      set pin [get_pins -quiet "[string map {/ \\/} [string range $name 0 $cut-1]]/[string range $name $cut+1 end]"]
    }
    if {[llength $pin] == 0} {
      lappend bare $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail $label "[llength $bare] drivers without parasitics, first [lindex $bare 0]"
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
  read_sdc $::env(SUMMARY_SDC)
  set_propagated_clock [all_clocks]

  # WORST PATHS
  set text [report_text report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -digits 3]
  if {[catch {parse_paths $text "$label report_checks"} paths]} {
    fail $label $paths
  }
  set groups [lsort -unique [lmap path $paths {dict get $path group}]]
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $groups} {
      fail $label "the path group of [get_name $clock] is empty"
    }
  }
  set overall [tcl::mathfunc::min {*}[lmap path $paths {dict get $path slack}]]
  set timer [format %.3f [worst_slack -$side]]
  if {abs($overall - $timer) > 0.0015} {
    fail $label "the paths read give $overall ns, the timer's worst slack is $timer ns"
  }

  # A group's worst path can hide another kind of check, as the reset
  # bounds hide the crossings in the path delay group, so the worst of each
  # kind is taken from every endpoint's worst and reported again alone.
  set main_kind [dict get {max setup min hold} $side]
  set reset_kind [dict get {max recovery min removal} $side]
  set chosen {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set kind $main_kind
    if {[regexp {recovery|removal} [$end check_role]]} {
      set kind $reset_kind
    }
    if {![dict exists $chosen $kind]} {
      dict set chosen $kind [list [get_property $end endpoint] [get_property $end slack]]
    }
  }
  if {![dict exists $chosen $main_kind]} {
    fail $label "no $main_kind path"
  }
  set part [dict create level $level mode $mode corner $corner]
  dict for {kind found} $chosen {
    lassign $found pin slack
    set text [report_text report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 3]
    if {[catch {parse_paths $text "$label $kind report_checks"} paths]} {
      fail $label $paths
    }
    set path [worst_of $paths [list $kind]]
    if {[llength $path] == 0 || abs([dict get $path slack] - $slack) > 0.0015} {
      fail $label "the report of the worst $kind path, to [get_full_name $pin], does not give its slack of [format %.3f $slack] ns"
    }
    dict set path excerpt [excerpt $path]
    dict set part $kind [dict remove $path lines points]
  }

  # GRANT-AND-CLEAR LOOP
  # From each group's any flag through the column priority and the grant
  # back into the groups, where it clears the chosen match bit and updates
  # the any flags.
  if {$level eq "dcol" && $mode eq "func" && $corner eq "slow"} {
    set flags {}
    set matches {}
    foreach cell [get_cells *] {
      set name [get_full_name $cell]
      if {[regexp {^g_group\[\d+\]\.u_group\\?/any(\$|$)} $name]} {
        lappend flags $cell
      } elseif {[regexp {^g_group\[\d+\]\.u_group\\?/g_cell\[\d+\]\.u_cell\.slot_match\[\d+\](\$|$)} $name]} {
        lappend matches $cell
      }
    }
    if {[llength $flags] != 8 || [llength $matches] == 0 || [llength $matches] % 64 != 0} {
      fail $label "expected 8 any flags and 64 match bits a slot, found [llength $flags] and [llength $matches]"
    }
    set loop {}
    foreach {target registers} [list "match bits" $matches "any flags" $flags] {
      set text [report_text report_checks -from $flags -to $registers -path_delay max -format full_clock_expanded -digits 3]
      if {[catch {parse_paths $text "$label grant loop to the $target"} found]} {
        fail $label $found
      }
      set path [worst_of $found setup]
      if {[llength $path] == 0} {
        fail $label "no path from the any flags to the $target"
      }
      dict set path target $target
      dict set path excerpt [excerpt $path]
      lappend loop [dict remove $path lines points]
    }
    dict set part loop $loop
    dict set part loop_sizes [list [llength $flags] [llength $matches]]
  }

  # CLOCK TREES
  # Insertion is read without the derates, at every register and macro
  # clock pin, with the partitions' own trees from their timing models.
  if {$mode eq "func"} {
    unset_timing_derate
    set trees {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set sinks [llength [all_registers -clock $clock -clock_pins]]
      set text [report_text report_clock_latency -clock $clock -include_internal_latency -digits 3]
      set tree [dict create clock $clock sinks $sinks]
      set section ""
      foreach line [split $text \n] {
        set trimmed [string trim $line]
        if {[regexp {^(rise|fall) -> (rise|fall)$} $trimmed -> from to]} {
          set section $from
        } elseif {$section ne "rise" || $trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^(Clock \S+|min\s+max)$} $trimmed]} {
          continue
        } elseif {[regexp "^ {8,}$number network latency (\\S+)\$" $line -> pin]} {
          dict set tree late_pin $pin
        } elseif {[regexp "^ *$number +network latency (\\S+)\$" $line -> pin]} {
          dict set tree early_pin $pin
        } elseif {[regexp "^($number)\\s+($number)\\s+latency\$" $trimmed -> early late]} {
          dict set tree early $early
          dict set tree late $late
        } elseif {[regexp "^($number)\\s+skew\$" $trimmed -> skew]} {
          dict set tree skew $skew
        } elseif {![regexp "^($number)\\s+($number)\\s+(source latency|internal clock latency)\$" $trimmed]} {
          fail $label "unreadable clock latency line for $clock: $line"
        }
      }
      foreach key {early late skew early_pin late_pin} {
        if {![dict exists $tree $key]} {
          fail $label "no $key in the clock latency report of $clock"
        }
      }
      lappend trees $tree
    }
    dict set part trees $trees
  }

  dict set part inputs [list $::env(SUMMARY_NETLIST) $::env(SUMMARY_SPEF) $::env(SUMMARY_SDC)]
  set handle [open $::env(SUMMARY_PART) w]
  puts $handle $part
  close $handle
  set worst [dict get $part $main_kind]
  puts [format "timing summary %s: %s %+.3f ns at %s" $label $main_kind [dict get $worst slack] [dict get $worst end]]
  exit 0
}

if {$step ne "report"} {
  fail $level "SUMMARY_STEP must be measure or report, not $step"
}

# REPORT
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set lines {}
  foreach row [list $header {*}$rows] {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  return [join $lines \n]
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %+.3f $value]
}

set parts {}
foreach file $::env(SUMMARY_PARTS) {
  if {![file readable $file]} {
    fail $level "$file is missing"
  }
  set handle [open $file]
  set part [read $handle]
  close $handle
  if {[catch {dict get $part level} owner] || $owner ne $level} {
    fail $level "$file is not a part of the $level summary"
  }
  dict set parts "[dict get $part mode] [dict get $part corner]" $part
}
set sessions {{func slow} {shift slow} {func fast} {shift fast}}
foreach session $sessions {
  if {![dict exists $parts $session]} {
    fail $level "no part for $session"
  }
}

set out {}
lappend out "$level timing summary" ""
lappend out "Slack and delays in ns. Setup is timed at the slow corner, hold at the fast one, each with the grade's derates."
lappend out "Clock insertion is read without derates, and skew is the spread from the earliest to the latest sink." ""

# worst paths
set rows {}
set term_rows {}
set stage_rows {}
foreach session $sessions {
  set part [dict get $parts $session]
  set main_kind [dict get {slow setup fast hold} [lindex $session 1]]
  set path [dict get $part $main_kind]
  foreach kind [list $main_kind [dict get {slow recovery fast removal} [lindex $session 1]]] {
    if {[dict exists $part $kind]} {
      set found [dict get $part $kind]
      lappend rows [list {*}$session $kind [ns [dict get $found slack]] [dict get $found start] [dict get $found end]]
    } else {
      lappend rows [list {*}$session $kind none]
    }
  }
  set check [expr {[dict get $path path_delay] ne "" ? "[dict get $path path_delay] (path delay)" : [ns [dict get $path check]]}]
  lappend term_rows [list {*}$session [dict get $path kind] [ns [dict get $path launch_insertion]] [ns [dict get $path input_delay]] \
    [ns [dict get $path data_path]] [ns [dict get $path capture_insertion]] [ns [dict get $path uncertainty]] \
    [ns [dict get $path crpr]] [ns [dict get $path external]] $check [ns [dict get $path slack]]]
  lappend stage_rows [list {*}$session [dict get $path kind] \
    [join [lmap stage [lrange [dict get $path stages] 0 2] {format "%.3f %s" {*}$stage}] ", "]]
}
lappend out "WORST PATHS" [table {mode corner check slack "start point" "end point"} $rows] ""
lappend out "DELAY TERMS OF THE WORST PATHS" \
  [table {mode corner check "launch clock" "input delay" "data path" "capture clock" uncertainty CRPR "output delay" "setup/hold" slack} $term_rows] ""
lappend out "LARGEST DATA PATH STAGES" [table {mode corner check stages} $stage_rows] ""

# clock trees
set rows {}
foreach session {{func slow} {func fast}} {
  foreach tree [dict get [dict get $parts $session] trees] {
    lappend rows [list [dict get $tree clock] [lindex $session 1] [dict get $tree sinks] [format %.3f [dict get $tree early]] \
      [format %.3f [dict get $tree late]] [format %.3f [dict get $tree skew]] [dict get $tree early_pin] [dict get $tree late_pin]]
  }
}
lappend out "CLOCK TREES (func)"
if {$level eq "dcb"} {
  lappend out "A partition's clock pin counts with the partition's own tree, from its timing model."
}
lappend out [table {clock corner sinks earliest latest skew "earliest pin" "latest pin"} $rows] ""

# grant loop
set loop {}
if {$level eq "dcol"} {
  set part [dict get $parts {func slow}]
  if {![dict exists $part loop]} {
    fail $level "the func slow part has no grant loop"
  }
  set loop [dict get $part loop]
  set rows {}
  foreach path $loop {
    lappend rows [list [dict get $path target] [ns [dict get $path slack]] \
      [format %.3f [expr {[dict get $path data_path] - [dict get $path check]}]] [dict get $path start] [dict get $path end]]
  }
  lassign [dict get $part loop_sizes] flags matches
  lappend out "GRANT-AND-CLEAR LOOP (func, slow)" \
    "From the $flags any flags through the column priority and the grant to the $matches match bits and back to the any flags." \
    "The loop time is clock to output, data path and setup, against the estimate of 5.1 to 5.3 ns in the specification (Timing budgets)." \
    [table {"end registers" slack "loop time" "start point" "end point"} $rows] ""
}

# flat timing
if {[info exists ::env(SUMMARY_FLAT)]} {
  set rows {}
  foreach {mode corner stem} $::env(SUMMARY_FLAT) {
    set row [list $mode $corner]
    foreach side {setup hold} {
      set file $stem.$side.rpt
      if {![file readable $file]} {
        fail $level "$file is missing"
      }
      set handle [open $file]
      set text [read $handle]
      close $handle
      if {[catch {parse_paths $text [file tail $file]} paths]} {
        fail $level $paths
      }
      if {[llength $paths] == 0} {
        fail $level "$file holds no path"
      }
      set worst [worst_of $paths {setup recovery hold removal}]
      lappend row [ns [dict get $worst slack]] [dict get $worst kind] [dict get $worst end]
    }
    lappend rows $row
  }
  lappend out "FLAT TIMING (top and four partitions with parasitics)" \
    [table {mode corner setup check "end point" hold check "end point"} $rows] ""
}

# excerpts
lappend out "PATHS"
foreach session $sessions {
  set path [dict get [dict get $parts $session] [dict get {slow setup fast hold} [lindex $session 1]]]
  lappend out "" "[dict get $path kind], $session" "" [dict get $path excerpt]
}
foreach path $loop {
  lappend out "" "grant loop to the [dict get $path target], func slow" "" [dict get $path excerpt]
}

# inputs
lappend out "" "INPUTS"
foreach session $sessions {
  lappend out "$session: [join [dict get [dict get $parts $session] inputs] {, }]"
}
if {[info exists ::env(SUMMARY_FLAT)]} {
  lappend out "flat: [join [lmap {mode corner stem} $::env(SUMMARY_FLAT) {file tail $stem}] {, }] (.setup.rpt, .hold.rpt)"
}

set handle [open $::env(SUMMARY_REPORT) w]
puts $handle [join $out \n]
close $handle
puts "timing summary $level: [llength $sessions] sessions, written to $::env(SUMMARY_REPORT)"
