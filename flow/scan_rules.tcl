# Scan chain rules
#
# Sourced by flow/scan_stitch.tcl after placement and by flow/scan_order.tcl
# after the clock tree.

# Follow each synchronizer's first stage by its second stage
# A first stage may feed only the next stage of its synchronizer. Its scan
# output goes there too, and no chain ends on it.
proc second_stage_after_first { chain } {
  foreach inst $chain {
    if { [regexp {^(.*reset_sync/stage_q\\?\[)0(\\?\].*)$} [$inst getName] -> head tail] } {
      set second_name "${head}1$tail"
      set second [[ord::get_db_block] findInst $second_name]
      if { $second == "NULL" || [lsearch -exact $chain $second] < 0 } {
        utl::error FLW 946 "$second_name is not on the chain of [$inst getName]"
      }
      set chain [lsearch -all -inline -exact -not $chain $second]
      set chain [linsert $chain [expr { [lsearch -exact $chain $inst] + 1 }] $second]
    }
  }
  return $chain
}

# Keep the divider away from the chain ends
# It is clocked from the root net, long before the registers, so at a chain
# end it would skew a scan port's register. It moves one place inward, or
# further if it would split a synchronizer pair.
proc divider_inside { chain } {
  set names [lmap inst $chain { $inst getName }]
  set position [lsearch -regexp $names {^u_clock_reset/divider_q}]
  set last [expr { [llength $chain] - 1 }]
  if { $position != 0 && $position != $last } {
    return $chain
  }
  set divider [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  set target [expr { $position == 0 ? 1 : $last - 1 }]
  while { [regexp {reset_sync/stage_q\\?\[0} [[lindex $chain [expr { $target - 1 }]] getName]] } {
    incr target [expr { $position == 0 ? 1 : -1 }]
  }
  return [linsert $chain $target $divider]
}
