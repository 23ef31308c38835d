# Release 1.2 ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_base.odb 5_0_base.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set record [open $::env(ECO_RECORD) w]

proc note { text } {
  global record
  puts "eco: $text"
  puts $record $text
  flush $record
}

proc stage_time { label } {
  global start
  note "time $label [expr { [clock seconds] - $start }]"
}

# Read the patch
set patch {}
set input [open $::env(ECO_PATCH)]
while { [gets $input line] >= 0 } {
  lappend patch [split $line "\t"]
}
close $input

# Record the start
foreach inst [$block getInsts] {
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [$inst getLocation]
}

# Take the fill out and record the global routes
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  set base_name([$inst getName]) 1
}

# Nets whose pins change, for the record and the route
array set touched {}
proc touch { net } {
  global touched
  if { $net != "NULL" } {
    set touched([$net getName]) 1
  }
}

# Net of an input port, after its input buffer or hold cell
# Sign-off wants a buffer between a port and any logic.
proc port_net { name } {
  global block
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1101 "ECO: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      return [$output getNet]
    }
  }
  return $net
}

# Net that an existing output pin drives
proc pin_net { inst_name pin_name } {
  global block
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 1102 "ECO: no instance $inst_name in the base"
  }
  set term [$inst findITerm $pin_name]
  set net [$term getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "eco1_net_[incr ::net_count]"]
    $term connect $net
  }
  return $net
}

# Tie cell for a constant input
proc tie_net { value } {
  global block db
  set kind [expr { $value ? "TIEHIx1_ASAP7_75t_SL" : "TIELOx1_ASAP7_75t_SL" }]
  set pin [expr { $value ? "H" : "L" }]
  set inst [odb::dbInst_create $block [$db findMaster $kind] "eco1_tie_[incr ::tie_count]"]
  set net [odb::dbNet_create $block "eco1_tie_net_$::tie_count"]
  [$inst findITerm $pin] connect $net
  lappend ::new_insts $inst
  return $net
}

proc resolve { reference } {
  global new_net
  switch [lindex $reference 0] {
    const { return [tie_net [lindex $reference 1]] }
    port { return [port_net [lindex $reference 1]] }
    pin { return [pin_net [lindex $reference 1] [lindex $reference 2]] }
    new { return $new_net([lindex $reference 1]) }
  }
  utl::error FLW 1103 "ECO: unknown reference $reference"
}

# Create the new cells and their output nets
# Flops take their scan twin, as in the flow's swap after synthesis.
set net_count 0
set tie_count 0
set new_insts {}
set new_flops {}
foreach line $patch {
  lassign $line kind name master class
  if { $kind == "cell" } {
    if { [$block findInst $name] != "NULL" } {
      utl::error FLW 1104 "ECO: $name is already in the base"
    }
    if { $class == "flop" } {
      if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavor] } {
        utl::error FLW 1105 "ECO: flop $name of $master has no scan twin"
      }
      set master SDF${edge}x${drive}_$flavor
    }
    set cell [$db findMaster $master]
    if { $cell == "NULL" } {
      utl::error FLW 1106 "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    lappend new_insts $inst
    if { $class == "flop" } {
      lappend new_flops $inst
    }
  } elseif { $kind == "drive" } {
    lassign $line kind name pin id
    set net [odb::dbNet_create $block "eco1_net_[incr net_count]"]
    [[$block findInst $name] findITerm $pin] connect $net
    set new_net($id) $net
  }
}

# Connect the new cells' inputs
foreach line $patch {
  if { [lindex $line 0] == "load" } {
    lassign $line kind name pin
    set net [resolve [lrange $line 3 end]]
    touch $net
    [[$block findInst $name] findITerm $pin] connect $net
  }
}

# Move the changed endpoints to their new cones
set changed_ends 0
set swept_from {}
foreach line $patch {
  switch [lindex $line 0] {
    end {
      lassign $line kind name pin
      set term [[$block findInst $name] findITerm $pin]
      set old [$term getNet]
      touch $old
      $term disconnect
      set net [resolve [lrange $line 3 end]]
      touch $net
      $term connect $net
      if { $old != "NULL" } {
        lappend swept_from [$old getName]
      }
      incr changed_ends
    }
    port_end {
      lassign $line kind name
      set bterm [$block findBTerm $name]
      set driver [[$bterm getNet] getFirstOutput]
      if { ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        utl::error FLW 1114 "ECO: output $name has no output buffer"
      }
      set term [[$driver getInst] findITerm A]
      set old [$term getNet]
      touch $old
      $term disconnect
      set net [resolve [lrange $line 2 end]]
      touch $net
      $term connect $net
      lappend swept_from [$old getName]
      incr changed_ends
    }
  }
}
note "changed endpoints $changed_ends"

# Feed many new loads of a base net through a buffer of their own
# A register's output net in the layout is the one ahead of the base's
# buffer tree, and the design repair cannot buffer a net whose base loads
# are held by dont_touch (RSZ-3006).
set tap_count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [string match eco1_* [$net getName]] } {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] && ![info exists base_name([[$term getInst] getName])] } {
      lappend loads $term
    }
  }
  if { [llength $loads] < $::env(ECO_TAP_LOADS) } {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] "eco1_tap_[incr tap_count]"]
  set tap [odb::dbNet_create $block "eco1_tap_net_$tap_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tap
  foreach term $loads {
    $term disconnect
    $term connect $tap
  }
  lappend new_insts $buffer
  touch $net
  touch $tap
  note "tap [$net getName] [llength $loads] new loads"
}
note "new cells [llength $new_insts], of which flops [llength $new_flops]"

# Sweep the logic that no longer drives anything
# Sequential cells, macros and clock gates stay, so only combinational
# cells of the replaced cones go.
set removed {}
set queue $swept_from
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" } {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { ![info exists base_name([$inst getName])] || [$master isSequential] || [$master isBlock]
       || [string match ICG* [$master getName]] } {
    continue
  }
  set alive 0
  set inputs {}
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if { $other == "NULL" || [$other getSigType] != "SIGNAL" } {
      continue
    }
    if { [$term isOutputSignal] } {
      foreach load [$other getITerms] {
        if { ![$load isOutputSignal] } {
          set alive 1
        }
      }
      if { [llength [$other getBTerms]] > 0 } {
        set alive 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if { $alive } {
    continue
  }
  lappend removed [list [$inst getName] [$master getName]]
  set outputs {}
  foreach term [$inst getITerms] {
    if { [$term getNet] != "NULL" && [$term isOutputSignal] } {
      lappend outputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach other $outputs {
    if { [llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0 } {
      catch { unset touched([$other getName]) }
      odb::dbNet_destroy $other
    }
  }
  foreach other $inputs {
    touch [$block findNet $other]
    lappend queue $other
  }
}
note "removed cells [llength $removed]"

# Refuse flops that the patch removes
foreach line $patch {
  if { [lindex $line 0] == "remove" } {
    utl::error FLW 1107 "ECO: the patch removes [lindex $line 1], which this script does not handle"
  }
}

# Place each new cell at the centre of its placed neighbours
# Nets of more than 32 pins, such as resets, say little about the place.
proc neighbour_centre { inst { fanout_limit 32 } } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $fanout_limit } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst || ![$neighbour isPlaced] } {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

foreach limit {32 100000} {
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set moved 0
    foreach inst $new_insts {
      set centre [neighbour_centre $inst $limit]
      if { $centre == {} } {
        continue
      }
      lassign $centre x y
      if { ![$inst isPlaced] } {
        set step 1e9
      } else {
        lassign [$inst getLocation] old_x old_y
        set step [expr { abs($x - $old_x) + abs($y - $old_y) }]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if { $step > $::dbu } {
        incr moved
      }
    }
    if { $moved == 0 } {
      break
    }
  }
}
foreach inst $new_insts {
  if { ![$inst isPlaced] } {
    utl::error FLW 1108 "ECO: [$inst getName] has no placed neighbour"
  }
}

# Spread the new cells over free sites with the base locked
# Cells of one cone share their neighbours' centre, and the legalizer alone
# packs them into a blob of full rows that the router cannot finish. The
# global placer moves only unlocked cells and counts the locked ones' area.
proc lock_base {} {
  global block base_name
  set locked {}
  foreach inst [$block getInsts] {
    if { [info exists base_name([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_base]
global_placement -skip_initial_place -density $::env(ECO_DENSITY) \
  -pad_left $::env(ECO_PADDING) -pad_right $::env(ECO_PADDING)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
stage_time spread

# Read the base's scan chains
set chains [dict create]
set input [open $::env(ECO_CHAINS_IN)]
while { [gets $input line] >= 0 } {
  if { $line != "" } {
    lassign [split $line " "] index position name
    dict lappend chains $index $name
  }
}
close $input

# Clock each new flop from the nearest leaf of its own clock
# The peers are the base flops whose synthesized clock net has the new flop's
# structure, so a flop on the ungated clock joins an ungated leaf. Only nets
# that a clock buffer drives are leaves, which leaves out the divider's own
# clock. A leaf takes at most leaf_limit new flops, to keep its slew.
set leaf_limit 3
array set leaf_added {}
foreach line $patch {
  if { [lindex $line 0] != "peers" } {
    continue
  }
  set flop [$block findInst [lindex $line 1]]
  if { $flop == "NULL" } {
    utl::error FLW 1115 "ECO: no new flop [lindex $line 1]"
  }
  set leaves [dict create]
  foreach peer [lrange $line 2 end] {
    set inst [$block findInst $peer]
    if { $inst == "NULL" || [[$inst findITerm CLK] getNet] == "NULL" } {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set driver [$leaf getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    dict lappend leaves [$leaf getName] $inst
  }
  if { [dict size $leaves] == 0 } {
    utl::error FLW 1109 "ECO: no clock leaf for [$flop getName]"
  }
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_distance 1e18
  dict for {leaf sinks} $leaves {
    if { [info exists leaf_added($leaf)] && $leaf_added($leaf) >= $leaf_limit } {
      continue
    }
    lassign [[[[$block findNet $leaf] getFirstOutput] getInst] getLocation] x y
    set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
    if { $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 1110 "ECO: every leaf of [$flop getName]'s clock is full"
  }
  incr leaf_added($best)
  set leaf_net [$block findNet $best]
  [$flop findITerm CLK] connect $leaf_net
  touch $leaf_net

  # Put it in the chain after its nearest neighbour on the leaf
  # The neighbour must not end its chain, so that the hop out of the new flop
  # goes to a flop of the same chain.
  set neighbour ""
  set best_distance 1e18
  dict for {index names} $chains {
    set last [lindex $names end]
    foreach sink [dict get $leaves $best] {
      set name [$sink getName]
      if { $name == $last } {
        continue
      }
      lassign [$sink getLocation] x y
      set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
      if { $distance < $best_distance && [lsearch -exact $names $name] >= 0 } {
        set neighbour $name
        set neighbour_chain $index
        set best_distance $distance
      }
    }
  }
  if { $neighbour == "" } {
    utl::error FLW 1111 "ECO: no chain neighbour for [$flop getName] on $best"
  }
  set names [dict get $chains $neighbour_chain]
  set position [lsearch -exact $names $neighbour]
  set next [$block findInst [lindex $names [expr { $position + 1 }]]]
  set hop [[$next findITerm SI] getNet]
  if { [[$flop findITerm QN] getNet] == "NULL" } {
    [$flop findITerm QN] connect [odb::dbNet_create $block "eco1_net_[incr net_count]"]
  }
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $hop
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  touch $hop
  touch [[$flop findITerm QN] getNet]
  touch [[$next findITerm SE] getNet]
  dict set chains $neighbour_chain [linsert $names [expr { $position + 1 }] [$flop getName]]
  note "flop [$flop getName] leaf $best chain $neighbour_chain after $neighbour"
}

# Write the new chains
set output [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {index names} $chains {
  set position 0
  foreach name $names {
    puts $output "$index $position $name"
    incr position
  }
}
close $output

# Legalize the new cells with the base locked
# Base cells go back to their own status afterwards, so that only new cells
# move.
proc legalize {} {
  global block base_name
  set locked [lock_base]
  foreach inst [$block getInsts] {
    if { ![info exists base_name([$inst getName])] } {
      dpl::set_padding_inst $inst $::env(ECO_PADDING) $::env(ECO_PADDING)
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize
stage_time placed

# Route the changed nets globally and estimate every net from its placement
# The routed base's nets have no global routes in this session, so an
# estimate from the global routes gives them no wire at all.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -placement

# Report the clock arrival of the new flops against the base's range
# The clock arrival helper is the one that the functional constraints read.
source /opt/signoff/sdc.tcl
proc clock_range { label } {
  global new_flops
  set new_names {}
  foreach flop $new_flops {
    lappend new_names [$flop getName]
  }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner {slow fast} {
      set base_values {}
      set new_values {}
      dict for {pin corners} $pins {
        if { ![dict exists $corners $corner] } {
          continue
        }
        set value [expr { [dict get $corners $corner] * 1e12 }]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if { [lsearch -exact $new_names [$inst getName]] >= 0 } {
          lappend new_values $value
        } else {
          lappend base_values $value
        }
      }
      if { [llength $base_values] == 0 } {
        continue
      }
      set text [format "clock %s %s %s base %.1f to %.1f" $label $clock $corner \
        [tcl::mathfunc::min {*}$base_values] [tcl::mathfunc::max {*}$base_values]]
      if { [llength $new_values] > 0 } {
        append text [format ", new flops %.1f to %.1f" \
          [tcl::mathfunc::min {*}$new_values] [tcl::mathfunc::max {*}$new_values]]
      }
      note $text
    }
  }
}
clock_range placed

# Endpoints that the ECO reaches
# The repairs see only these, through exceptions that are taken off again,
# and base cells are held by dont_touch, so that no base path is changed.
proc sta_pin { term } {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc eco_endpoints {} {
  global block base_name touched
  set queue {}
  foreach inst [$block getInsts] {
    if { [info exists base_name([$inst getName])] } {
      continue
    }
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] && [$term getNet] != "NULL" } {
        lappend queue [[$term getNet] getName]
      }
    }
  }
  lappend queue {*}[array names touched]

  # Walk forward through logic to register inputs and output ports
  set seen [dict create]
  set ends {}
  while { [llength $queue] > 0 } {
    set name [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen $name] } {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend ends [get_ports [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        continue
      }
      set master [[$term getInst] getMaster]
      if { [$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
        if { [[$term getMTerm] getName] ni {CLK clk} } {
          lappend ends [sta_pin $term]
        }
        continue
      }
      foreach output [[$term getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [[$output getNet] getName]
        }
      }
    }
  }
  return $ends
}

proc repair_eco { ends setup_margin hold_margin leaf_margin design } {
  global block base_name
  set others {}
  set keep [dict create]
  foreach pin $ends {
    dict set keep [get_full_name $pin] 1
  }
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if { ![dict exists $keep [get_full_name $pin]] } {
      lappend others $pin
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if { [info exists base_name([$inst getName])] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set_false_path -setup -hold -to $others
  note "repair on [llength $ends] endpoints, [llength $others] held"

  # Repair slew, capacitance and fanout of the new nets
  # Nets that a base cell drives are held too, because buffering one stops
  # on its base loads (RSZ-3006). Placement parasitics serve here, because a
  # net that the sweep shortened can lack a complete global route (RSZ-0074).
  # The margins cover the placement estimate's shortfall against the
  # extraction, which left a 32-load decode 4 ps over the slew limit.
  if { $design } {
    set held_nets {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && [info exists base_name([[$driver getInst] getName])] && ![$net isDoNotTouch] } {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
    if { [catch { repair_design -slew_margin 20 -cap_margin 20 -verbose } message] } {
      note "design repair stopped: $message"
    }
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
  }

  # Repair setup, then hold with the scan hops inside one leaf at their own margin
  # Hold repair only inserts cells, and it stops on a base driver held by
  # dont_touch (RSZ-3009), so the hold is taken off for it.
  # Buffering stops on a base load held by dont_touch (RSZ-3006), so a
  # second pass repairs without it.
  if { [catch { repair_timing -setup -setup_margin $setup_margin -skip_last_gasp } message] } {
    note "setup repair stopped: $message"
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
  }
  report_checks -path_delay max -to $ends -format full_clock_expanded -fields {fanout cap slew} -digits 1
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  set leaf_pins {}
  foreach pin [leaf_scan_inputs] {
    if { [dict exists $keep [get_full_name $pin]] } {
      lappend leaf_pins $pin
    }
  }
  if { [llength $leaf_pins] > 0 } {
    set_false_path -hold -to $leaf_pins
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  if { [llength $leaf_pins] > 0 } {
    unset_path_exceptions -hold -to $leaf_pins
    repair_timing -hold -hold_margin $leaf_margin -setup_margin $setup_margin
  }
  unset_path_exceptions -setup -hold -to $others
}

# Repair the reached paths on the global routes
# The margins are the flow's after global routing, and the constraints carry
# its correction of cfg_clk's late arrival at the fast corner.
source $::env(FLOW_DIR)/hold_repair.tcl
set ends [eco_endpoints]
set reached [dict create]
foreach pin $ends {
  dict set reached [get_full_name $pin] 1
}
global_route -start_incremental
repair_eco $ends 0 $::env(HOLD_MARGIN) $::env(LEAF_HOLD_MARGIN) 1
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
estimate_parasitics -placement
clock_range repaired
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
stage_time repaired

# Stop before the route for a trial of the placement
if { $::env(ECO_ROUTE) == "none" } {
  orfs_write_db $::env(RESULTS_DIR)/5_placed.odb
  close $record
  exit
}

# Nets to route again
# Every net of a new cell and every net whose pins changed. Their wires are
# taken off, and the router keeps all other wires.
proc nets_to_route {} {
  global block base_name touched
  set nets [dict create]
  foreach inst [$block getInsts] {
    if { [info exists base_name([$inst getName])] } {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [array names touched] {
    dict set nets $name 1
  }
  return [dict keys $nets]
}

# Copy the scratch route's wiring into the database
proc splice_wires { path } {
  global block
  set tech [[ord::get_db] getTech]
  set input [open $path]
  set encoder ""
  set names {}
  while { [gets $input line] >= 0 } {
    set fields [split $line "\t"]
    lassign $fields kind first second third fourth
    switch $kind {
      net {
        if { $encoder != "" } {
          $encoder end
        }
        set net [$block findNet $first]
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        lappend names $first
      }
      path { $encoder newPath [$tech findLayer $first] $second }
      point { $encoder addPoint $first $second }
      point_ext { $encoder addPoint $first $second $third }
      via {
        if { [$tech findVia $first] != "NULL" } {
          $encoder addTechVia [$tech findVia $first]
        } elseif { [$block findVia $first] != "NULL" } {
          $encoder addVia [$block findVia $first]
        } else {
          utl::error FLW 1116 "ECO: no via $first in the database"
        }
      }
      rect { $encoder addRect $first $second $third $fourth }
      default { utl::error FLW 1113 "ECO: cannot splice wiring step $kind" }
    }
  }
  if { $encoder != "" } {
    $encoder end
  }
  close $input
  return $names
}

# Route the design in this session with the flow's router settings
proc route_in_session {} {
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  if { ![design_is_routed] } {
    utl::error FLW 1112 "ECO: the design has unrouted nets"
  }
  note "route violations [route_violations]"
}

# Route the changed nets over the kept wires
# The router keeps every net that has wires for its first three passes and
# may then move one next to a violation.
proc route_in_place {} {
  global block
  set count 0
  foreach name [nets_to_route] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $::record "rerouted $name"
    incr count
  }
  note "changed nets $count, routed over the kept wires"
  route_in_session
}

# Route every net again from its global route
# The fallback when no incremental route converges: every signal wire is
# taken off, as in the flow's own repair on the routed design.
proc route_from_guides {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts $::record "rerouted [$net getName]"
      incr count
    }
  }
  note "nets routed again $count, every signal net"
  route_in_session
}

# Route the changed nets in a scratch session and splice them back
# The scratch session holds every other net as special wiring (see
# eco/route_changed.py), so the router works only where a changed net runs.
proc route_eco {} {
  global block
  if { $::env(ECO_ROUTE) == "guides" } {
    route_from_guides
    return
  }
  if { $::env(ECO_ROUTE) == "inplace" } {
    route_in_place
    return
  }
  set names {}
  foreach name [nets_to_route] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    lappend names $name
  }
  note "changed nets [llength $names]"
  global_connect
  set scratch $::env(RESULTS_DIR)/eco_route
  file mkdir $scratch
  set output [open $scratch/nets.txt w]
  puts $output [join $names "\n"]
  close $output
  set output [open $scratch/cells.txt w]
  foreach inst [$block getInsts] {
    if { ![info exists ::base_name([$inst getName])] } {
      puts $output [$inst getName]
    }
  }
  close $output
  set ::env(ROUTE_CELLS) $scratch/cells.txt
  set ::env(ROUTE_MARGIN) 0.5
  set ::env(ROUTE_NEAR_LAYERS) "M1 M2 M3"
  write_def $scratch/in.def
  write_guides $scratch/in.guide
  set ::env(ROUTE_DEF) $scratch/in.def
  set ::env(ROUTE_GUIDES) $scratch/in.guide
  set ::env(ROUTE_NETS) $scratch/nets.txt
  set ::env(ROUTE_WIRES) $scratch/wires.txt
  set ::env(ROUTE_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(ROUTE_THREADS) $::env(NUM_CORES)
  set ::env(ROUTE_LAYERS) "$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"
  set ::env(ROUTE_ARGS) "-output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter $::env(ECO_SCRATCH_ITERATIONS) -verbose 1"

  # Keep the neighbours' wires first, then route them from the start
  # The session leaves its outcome in a file. A pin without an access point
  # gives way to the next mode.
  set routed 0
  foreach mode {keep route} {
    set ::env(ROUTE_NEIGHBOURS) $mode
    file delete $::env(REPORTS_DIR)/5_route_drc_eco.rpt $scratch/wires.txt.status
    note "scratch route with neighbours $mode"
    catch { exec openroad -python -no_init -no_splash -threads $::env(NUM_CORES) \
              $::env(ECO_SCRIPTS)/route_changed.py >@stdout 2>@stderr } message
    set outcome "none"
    if { [file exists $scratch/wires.txt.status] } {
      set input [open $scratch/wires.txt.status]
      set outcome [string trim [read $input]]
      close $input
    }
    if { $outcome == "routed" } {
      set routed 1
      break
    }
    if { $outcome != "access" } {
      utl::error FLW 1112 "ECO: the scratch route failed ($outcome): $message"
    }
    note "scratch route with neighbours $mode stopped on a pin without an access point"
  }
  if { !$routed } {
    route_from_guides
    return
  }
  set spliced [splice_wires $scratch/wires.txt]
  note "nets routed again [llength $spliced]"
  foreach name $spliced {
    puts $::record "rerouted $name"
  }

  # Route every net from the guides if the held wires leave violations
  set left [route_violations]
  note "scratch route violations $left"
  if { $left > 0 } {
    route_from_guides
  }
}

# Violations in the router's final report
proc route_violations {} {
  set path $::env(REPORTS_DIR)/5_route_drc_eco.rpt
  if { ![file exists $path] } {
    utl::error FLW 1119 "ECO: the router wrote no report $path"
  }
  set count 0
  set input [open $path]
  while { [gets $input line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    }
  }
  close $input
  return $count
}
route_eco
stage_time routed

# Check every endpoint on the router's extraction
# The flow's extraction gives sign-off's slack, so a miss here is a miss there.
# Every endpoint is read, because a leaf that a new flop joined moves the
# clock of every flop on it. eco/extracted_check.tcl runs in its own session.
proc extracted_misses {} {
  set ::env(ECO_CHECK_ODB) 5_route_check.odb
  write_db $::env(RESULTS_DIR)/5_route_check.odb
  set ::extracted_spef $::env(RESULTS_DIR)/5_route_check.spef
  file copy -force $::env(ECO_SHIFT_SDC) $::env(RESULTS_DIR)/5_route_check_shift.sdc
  set output ""
  set corners $::env(CORNERS)

  # Check shift one corner a session
  # Its constraints have no correction of the divided clock's arrival, which
  # a session with both corners gives the slow corner's latency at the fast
  # one too, so a shared session shows hold misses that sign-off does not.
  foreach { mode mode_corners } [list func $corners shift slow shift fast] {
    set ::env(ECO_CHECK_MODE) $mode
    set ::env(CORNERS) $mode_corners
    set status [catch { exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
                          $::env(ECO_SCRIPTS)/extracted_check.tcl 2>@stderr } mode_output]
    set ::env(CORNERS) $corners
    if { $status } {
      file delete $::env(RESULTS_DIR)/5_route_check.odb
      utl::error FLW 1117 "ECO: the extraction check failed in $mode mode: $mode_output"
    }
    append output $mode_output "\n"
  }
  file delete $::env(RESULTS_DIR)/5_route_check.odb
  set misses {}
  set worst 0
  foreach line [split $output "\n"] {
    if { [regexp {^check: miss (\S+) (\S+) (\S+) (\S+)} $line -> mode kind pin slack] } {
      note "extracted $mode $kind $pin $slack"
      set found [sta::find_pin $pin]
      if { $found == "NULL" } {
        set found [get_ports $pin]
      }
      lappend misses [list $found $kind $slack]
    } elseif { [regexp {^check: worst (\S+) (\S+) (\S+)} $line -> mode kind slack] } {
      note "extracted worst $mode $kind $slack ps"
      incr worst
    }
  }
  if { $worst != 6 } {
    utl::error FLW 1118 "ECO: the extraction check gave no worst slack: $output"
  }
  return $misses
}

# Repair what the extraction shows, at most twice
# A repair round routes only its own few nets, in the scratch session, even
# after a route of every net.
for { set round 1 } { $round <= 2 } { incr round } {
  set misses [extracted_misses]
  note "round $round: [llength $misses] endpoints below margin"
  if { [llength $misses] == 0 } {
    break
  }
  foreach inst [$block getInsts] {
    set base_name([$inst getName]) 1
  }
  array unset touched

  # Repair each hold miss to the margin plus the session's excess over the extraction
  # The session's parasitics are estimates, and a repair on the extraction's
  # own parasitics in this session stops (EST-0104). A setup miss on a base
  # path has no cell that the repair may change, so it is only noted.
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss pin kind extracted
    if { $kind != "min" } {
      note "setup miss left to sign-off: [get_full_name $pin] $extracted ps"
      continue
    }
    if { ![dict exists $reached [get_full_name $pin]] } {
      note "hold miss outside the ECO's reach left to sign-off: [get_full_name $pin] $extracted ps"
      continue
    }
    set session [expr { [[lindex [find_timing_paths -to $pin -path_delay min] 0] slack] * 1e12 }]
    set margin [expr { $::env(ECO_HOLD_MARGIN) + max(0.0, $session - $extracted) }]
    note [format "hold repair %s to %.1f ps (session %.1f, extracted %.1f)" [get_full_name $pin] $margin $session $extracted]
    repair_eco [list $pin] 0 $margin $margin 0
  }
  legalize
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt
  set ::env(ECO_ROUTE) scratch
  route_eco
  stage_time "round $round"
}
if { [llength $misses] > 0 } {
  note "misses left after two rounds: [llength $misses]"
}
file delete $extracted_spef

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
stage_time filled

# Record what changed against the base
# eco/frozen_except.py builds the frozen check's except list from these lines.
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set place [$inst getLocation]
  if { ![info exists start_master($name)] } {
    puts $record "added $name $master"
  } elseif { $start_master($name) != $master } {
    puts $record "resized $name $start_master($name) $master"
  } elseif { $start_place($name) != $place } {
    puts $record "moved $name $master"
  } else {
    incr kept
  }
  set final($name) 1
}
foreach name [array names start_master] {
  if { ![info exists final($name)] } {
    puts $record "removed $name $start_master($name)"
  }
}
note "kept cells $kept"

# Write the routed ECO
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
stage_time written
close $record
