# Scan chain order by the built clock tree
#
# Sourced by flow/cts.tcl once the tree is built and balanced, with the clocks
# propagated on placement parasitics. The chains keep the flops that
# flow/scan_stitch.tcl gave them after placement (seven x strips of core_clk
# flops and the cfg_clk chain), so that the scan ports stay where the pin
# placer put them. Only the order inside each chain changes:
#
# - Flops on one leaf buffer follow each other, in a serpentine of their
#   locations, so that a hop inside a leaf sees no skew.
# - The leaves follow each other from the latest clocked to the earliest, at
#   the fast corner where hold binds, so that a hop between leaves or clock
#   gate branches is launched no earlier than it is captured.
# - The order is rotated to start at the first leaf clocked no later than the
#   clock's mean arrival, against which the scan ports' budgets count. The
#   chain then ends near the mean too, and only one hop per chain, from its
#   earliest leaf to its latest, runs against the skew.
# - The rules of flow/scan_rules.tcl hold as at stitching: each
#   synchronizer's second stage right after its first, and the divider
#   inside its chain. The divider is clocked from the root net, before every
#   register, so it goes right before the chain's earliest clocked flop,
#   which gives its hop the least skew to cover.

source $::env(FLOW_DIR)/scan_rules.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# Leaves clocked within SCAN_ORDER_WINDOW ps of each other may follow in any
# order
set ::scan_order_window $::env(SCAN_ORDER_WINDOW)
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

# Read the chains of the placement stage
# Hooks run inside a procedure, so the tables that the procedures below
# share are global.
# Names may hold backslashes, so the lines are split, not parsed as lists.
set chain_file [open $chain_path r]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if { $line == "" } {
    continue
  }
  lassign [split $line " "] index position name
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 980 "scan chain $index position $position: no instance $name"
  }
  dict lappend chains $index $inst
}
close $chain_file
if { [dict size $chains] == 0 } {
  utl::error FLW 981 "no scan chains in $chain_path"
}

# Clock arrival of every register at the fast corner
# The signoff SDC helper gives each register clock pin's latency, midway
# between early and late, per corner.
set ::latency [dict create]
set ::clock_of [dict create]
set sums [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if { [dict exists $corners fast] } {
      set seconds [dict get $corners fast]
    } elseif { [dict size $corners] == 1 } {
      set seconds [lindex [dict values $corners] 0]
    } else {
      utl::error FLW 982 "no fast corner among [dict keys $corners]"
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict set ::latency [$inst getName] [expr { $seconds * 1e12 }]
    dict set ::clock_of [$inst getName] $clock
    dict lappend sums $clock [expr { $seconds * 1e12 }]
  }
}
set ::mean [dict create]
dict for {clock values} $sums {
  dict set ::mean $clock [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc latency_of { inst } {
  if { ![dict exists $::latency [$inst getName]] } {
    utl::error FLW 983 "scan flop [$inst getName] has no clock arrival"
  }
  return [dict get $::latency [$inst getName]]
}

proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 984 "scan flop [$inst getName] has no clock net"
  }
  return [$net getName]
}

# Serpentine of locations in bands of two rows
proc serpentine_of { insts } {
  set band_height [expr { 2.16 * $::dbu }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $band_height) }]
    lappend keyed [list $band [expr { $band % 2 ? -$x : $x }] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Distance from a point to the nearest of a leaf's flops
proc distance_to { position insts } {
  lassign $position px py
  set best -1
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set distance [expr { abs($x - $px) + abs($y - $py) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
    }
  }
  return $best
}

# Serpentine of a leaf's flops, entered from the end nearer a point
proc serpentine_from { position insts } {
  set order [serpentine_of $insts]
  if { $position == {} } {
    return $order
  }
  lassign $position px py
  lassign [[lindex $order 0] getLocation] fx fy
  lassign [[lindex $order end] getLocation] lx ly
  if { abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py) } {
    return [lreverse $order]
  }
  return $order
}

# Distance along a chain, for the log
proc chain_length { insts } {
  set total 0
  set previous ""
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if { $previous != "" } {
      lassign $previous px py
      set total [expr { $total + abs($x - $px) + abs($y - $py) }]
    }
    set previous [list $x $y]
  }
  return [expr { double($total) / $::dbu }]
}

# Hops by clock relation, for the log
proc hop_counts { insts } {
  set same_leaf 0
  set later 0
  set earlier 0
  foreach launch [lrange $insts 0 end-1] capture [lrange $insts 1 end] {
    if { [leaf_of $launch] == [leaf_of $capture] } {
      incr same_leaf
    } elseif { [latency_of $launch] >= [latency_of $capture] } {
      incr later
    } else {
      incr earlier
    }
  }
  return "$same_leaf on one leaf, $later from a later leaf, $earlier from an earlier leaf"
}

# Order one chain
proc clock_order { insts clock } {
  # The divider waits outside the sort
  set divider ""
  set others {}
  foreach inst $insts {
    if { [regexp {^u_clock_reset/divider_q} [$inst getName]] } {
      set divider $inst
    } else {
      lappend others $inst
    }
  }

  # Group by leaf, latest leaf first
  set groups [dict create]
  foreach inst $others {
    dict lappend groups [leaf_of $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach inst $members {
      set sum [expr { $sum + [latency_of $inst] }]
    }
    lappend keyed [list [expr { $sum / [llength $members] }] $leaf]
  }
  set leaves [lsort -real -decreasing -index 0 $keyed]

  # Start at the first leaf clocked no later than the mean
  set start 0
  foreach item $leaves {
    if { [lindex $item 0] <= [dict get $::mean $clock] } {
      break
    }
    incr start
  }
  set segments [list [lrange $leaves $start end] [lrange $leaves 0 [expr { $start - 1 }]]]

  # Walk the leaves near to near within the window
  # The next leaf is the nearest one clocked within the window of the latest
  # leaf still left, so that hops stay short and run against the skew by no
  # more than the window.
  set order {}
  set position {}
  foreach leaves $segments {
    while { [llength $leaves] > 0 } {
      set latest [lindex $leaves 0 0]
      set best -1
      set best_distance 0
      for { set i 0 } { $i < [llength $leaves] } { incr i } {
        lassign [lindex $leaves $i] arrival leaf
        if { $arrival < $latest - $::scan_order_window } {
          break
        }
        set distance [expr { $position == {} ? 0 : [distance_to $position [dict get $groups $leaf]] }]
        if { $best < 0 || $distance < $best_distance } {
          set best $i
          set best_distance $distance
        }
      }
      set members [serpentine_from $position [dict get $groups [lindex $leaves $best 1]]]
      lappend order {*}$members
      set position [[lindex $members end] getLocation]
      set leaves [lreplace $leaves $best $best]
    }
  }
  set order [second_stage_after_first $order]

  # The divider goes before the earliest clocked flop
  if { $divider != "" } {
    set earliest 0
    for { set i 1 } { $i < [llength $order] } { incr i } {
      if { [latency_of [lindex $order $i]] < [latency_of [lindex $order $earliest]] } {
        set earliest $i
      }
    }
    while { $earliest > 0 && [regexp {reset_sync/stage_q\\?\[0} [[lindex $order [expr { $earliest - 1 }]] getName]] } {
      incr earliest -1
    }
    set order [linsert $order $earliest $divider]
    set order [divider_inside $order]
  }
  return $order
}

# Input pin of the cell that the chain's last flop drives toward scan_out
proc tail_pin { index last } {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 985 "scan_out\[$index\] is not driven"
    }
    set inst [$driver getInst]
    if { $inst == $last } {
      utl::error FLW 986 "scan_out\[$index\] is driven by its flop without a buffer"
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    if { $input == "" || [$input getNet] == "NULL" } {
      utl::error FLW 987 "scan_out\[$index\] path stops at [$inst getName]"
    }
    set net [$input getNet]
    set source [$net getFirstOutput]
    if { $source != "NULL" && [$source getInst] == $last } {
      return $input
    }
    if { $source == "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]] } {
      utl::error FLW 988 "scan_out\[$index\] is not reached from [$last getName] through buffers"
    }
  }
}

# Remove buffers left without loads
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if { $net == "NULL" } {
        continue
      }
      if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Order and stitch each chain again
set chain_file [open $chain_path w]
set total_before 0.0
set total_after 0.0
dict for {index insts} $chains {
  set clock [dict get $::clock_of [[lindex $insts 0] getName]]
  set order [clock_order $insts $clock]
  if { [llength $order] != [llength $insts] } {
    utl::error FLW 989 "chain $index: [llength $order] flops ordered of [llength $insts]"
  }

  utl::info FLW 990 "Chain $index before: [hop_counts $insts], [format %.0f [chain_length $insts]] um"
  utl::info FLW 991 "Chain $index after:  [hop_counts $order], [format %.0f [chain_length $order]] um"
  set total_before [expr { $total_before + [chain_length $insts] }]
  set total_after [expr { $total_after + [chain_length $order] }]

  # The scan_in net and the scan_out path stay
  set head [[[lindex $insts 0] findITerm SI] getNet]
  set tail [tail_pin $index [lindex $insts end]]

  foreach inst $insts {
    [$inst findITerm SI] disconnect
  }
  set previous $head
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_order_${index}_$position"]
      $output connect $previous
    }
    puts $chain_file "$index $position [$inst getName]"
    incr position
  }
  $tail disconnect
  $tail connect $previous
}
close $chain_file
utl::info FLW 992 "Scan chains ordered by clock: [format %.0f $total_before] um of hops before, [format %.0f $total_after] um after"
utl::info FLW 993 "Removed [remove_unloaded_buffers] buffers left without loads"
