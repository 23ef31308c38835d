# Hang the held clock pins back on the tree
# Each SRAM pin gets a buffer of its own beside the nearest leaf buffer of
# the register tree, driven from that leaf buffer's input, so that it is
# clocked with the registers around it and adds no load to their leaf. The
# divider goes back on the root net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set added 0
foreach held $::held_clock_pins {
  lassign $held iterm net_name is_sram
  set target [$block findNet $net_name]
  if { $is_sram } {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    foreach net [$block getNets] {
      if { ![string match "clknet_leaf_*_${net_name}_regs" [$net getName]] } {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
        set leaf_buffer $driver
      }
    }
    if { $nearest == "" } {
      utl::error FLW 961 "no register leaf of $net_name for [[$iterm getInst] getName]"
    }

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$added]
    set target [odb::dbNet_create $block sram_clock_$added]
    $target setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $target
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  $iterm connect $target
  utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$target getName]"
}
global_connect

# Read the constraints again now that the tree exists
# The port budgets then count from the mean clock arrival at the registers.
# The flow has unset SDC_FILE by now, so the path comes from a variable of
# this block.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Repair setup and hold against the real port budgets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
