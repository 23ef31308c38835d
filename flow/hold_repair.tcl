# Hold repair by endpoint class

# Find the scan inputs fed from a flop on their own leaf buffer
# The launching flop is found back through buffers and hold cells. Such a hop
# sees no skew, and its slack moves little between the flow's parasitics and
# sign-off's, so it gets a margin of its own.
proc leaf_scan_inputs {} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if { ![string match */SI [get_full_name $pin]] } {
      continue
    }
    set capture [[sta::sta_to_db_pin $pin] getInst]
    set net [[$capture findITerm SI] getNet]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    while { $driver != "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
    }
    if { $driver == "NULL" } {
      continue
    }
    set launch [$driver getInst]
    if { ![string match SDF* [[$launch getMaster] getName]] } {
      continue
    }
    set launch_clock [[$launch findITerm CLK] getNet]
    if { $launch_clock != "NULL" && $launch_clock == [[$capture findITerm CLK] getNet] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Repair hold, scan hops inside a leaf to their own margin
# The leaf hops are left out of the first pass by a hold exception that is
# taken off again before the second, so no exception outlives the repair.
# repair_timing_helper takes the margin from HOLD_SLACK_MARGIN, which the
# stock repair after global routing must not use, so it is set only here.
proc repair_hold { margin leaf_margin } {
  set leaf_pins [leaf_scan_inputs]
  utl::info FLW 1000 "Hold repair: $margin ps margin, $leaf_margin ps on [llength $leaf_pins] scan hops inside a leaf"
  set saved $::env(HOLD_SLACK_MARGIN)
  set_false_path -hold -to $leaf_pins
  set ::env(HOLD_SLACK_MARGIN) $margin
  repair_timing_helper -hold
  unset_path_exceptions -hold -to $leaf_pins
  set ::env(HOLD_SLACK_MARGIN) $leaf_margin
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $saved
}
