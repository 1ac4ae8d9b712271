# A chain must not end on the first stage of a synchroniser, whose flops are
# named meta in sync_2ff, nor on a flop that already drives a port.
set sync_first_stage {(^|[./])meta(\\?\[|\$)}

proc chain_end_allowed {inst} {
  global sync_first_stage
  if {[regexp $sync_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set inputs {}
        break
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

# Serpentine through bands of four rows, south to north or north to south
proc band_order {flops direction band} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# The flops are cut into strips of equal count, west to east, one for each
# chain in the list. Each chain runs north through the west half of its strip
# and back south through the east half, so that both ends lie at the south
# edge beside the scan pins.
proc stitch_chains {insts chain_indices} {
  set block [ord::get_db_block]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set flops {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set chains [llength $chain_indices]
  set total [llength $flops]

  for {set strip 0} {$strip < $chains} {incr strip} {
    set index [lindex $chain_indices $strip]
    set first [expr {$strip * $total / $chains}]
    set last [expr {($strip + 1) * $total / $chains - 1}]
    set middle [expr {($first + $last + 1) / 2}]
    set order [concat \
      [band_order [lrange $flops $first [expr {$middle - 1}]] up $band] \
      [band_order [lrange $flops $middle $last] down $band]]

    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![chain_end_allowed [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: chain $index has no flop that may end it"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set in_port [$block findBTerm "scan_in_i\[$index\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_i\[$index\]"]
      $in_port connect $net
    }
    set link 0
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_$link"]
        $output connect $net
      }
      incr link
    }

    set out_port [$block findBTerm "scan_out_o\[$index\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      remove_dead_logic $tied
    }
    $out_port connect $net
    puts "scan: chain $index holds [llength $order] flops, last [[lindex $order end] getName]"
  }
}

# CHAIN ORDER BY CLOCK PATH
# Once the clock tree stands, neighbouring links of a chain may sit on
# subtrees that part near the root, and the derates on the unshared clock
# paths then took a hold buffer for each such link. Each chain is cut into
# windows of consecutive flops, which lie close together, and the flops of a
# window are sorted by their clock path, forwards and backwards in turn, so
# that a link mostly joins flops of one leaf or of neighbouring leaves. A link runs from a flop's output net
# straight to the next scan input, and buffers that fed only a scan input go.
# The last flop of a chain stays, since it drives the scan output.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]] > 0} {
      return [list port $net]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list flop $driver]
    }
    if {![string match sg13g2_buf_* $master]} {
      error "scan: a scan link passes $master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The net of a flop's output tree that a scan input joins: the one with room
# under the fanout limit whose driver stands nearest to the next flop.
proc link_net {flop target} {
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads >= 8 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set origin [$driver getBBox]
    set distance [expr {abs(([$origin xMin] + [$origin xMax]) / 2 - $x) + abs(([$origin yMin] + [$origin yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    return [[$flop findITerm Q] getNet]
  }
  return [lindex $best 1]
}

# The clock path of a flop as the names of the cells that drive it, from the
# port down, so that flops on one leaf sort together and leaves of one
# branch next to each other.
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    if {[$driver findITerm $input] eq "NULL"} {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
  return [join $path /]
}

proc reorder_chains {chain_indices window} {
  set block [ord::get_db_block]
  set next [dict create]
  set first [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan_source [$inst findITerm SCD]] kind source
    if {$kind eq "port"} {
      dict set first [$source getName] $inst
    } else {
      dict set next [$source getName] $inst
    }
  }
  set moved 0
  foreach index $chain_indices {
    set order [list [dict get $first "scan_in_i\[$index\]"]]
    while {[dict exists $next [[lindex $order end] getName]]} {
      lappend order [dict get $next [[lindex $order end] getName]]
    }
    set last [lindex $order end]
    set body [lrange $order 0 end-1]
    set sorted {}
    set descending 1
    for {set start 0} {$start < [llength $body]} {incr start $window} {
      set part {}
      foreach inst [lrange $body $start [expr {$start + $window - 1}]] {
        lappend part [list [clock_path $inst] $inst]
      }
      set part [lsort -dictionary -index 0 [expr {$descending ? "-decreasing" : "-increasing"}] $part]
      foreach entry $part {
        lappend sorted [lindex $entry 1]
      }
      set descending [expr {!$descending}]
    }
    lappend sorted $last
    if {[llength $sorted] != [llength $order]} {
      error "scan: chain $index lost flops in its new order"
    }
    set net [[[lindex $order 0] findITerm SCD] getNet]
    set previous ""
    set link_nets {}
    foreach inst $sorted {
      if {$previous ne ""} {
        set net [link_net $previous $inst]
        lappend link_nets [$net getName]
      }
      set previous $inst
      set scan_input [$inst findITerm SCD]
      set old [$scan_input getNet]
      if {$old ne $net} {
        $scan_input disconnect
        $scan_input connect $net
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0
            && [string match sg13g2_buf_* [[[[lindex [$old getITerms] 0] getInst] getMaster] getName]]
            && ![[[lindex [$old getITerms] 0] getInst] isDoNotTouch]} {
          remove_dead_logic $old
        }
        incr moved
      }
    }
    puts "scan: chain $index of [llength $sorted] flops ordered by clock path in windows of $window, links on [llength [lsort -unique $link_nets]] nets"
  }
  puts "scan: $moved scan inputs joined anew"
}
