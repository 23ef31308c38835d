# After the clock tree

# Reconnect the held clock pins
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set added 0
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set delay_stages 7
foreach held $::held_clock_pins {
  lassign $held iterm net_name is_sram is_mux
  set target [$block findNet $net_name]

  # Feed the mux's test input through a delay line
  # The line stands beside the divider and matches its clock-to-output and
  # inverter, so that the cfg domain is clocked about as late in shift as in
  # functional mode.
  if { $is_mux } {
    foreach other $::held_clock_pins {
      set inst [[lindex $other 0] getInst]
      if { [regexp {^u_clock_reset/divider_q} [$inst getName]] } {
        lassign [$inst getLocation] x y
      }
    }
    for { set stage 0 } { $stage < $delay_stages } { incr stage } {
      set buffer [odb::dbInst_create $block $delay_master test_clock_delay_$stage]
      set output [odb::dbNet_create $block test_clock_delayed_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $target
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr { $x + ($stage + 4) * 1000 }] $y
      $buffer setPlacementStatus PLACED
      set target $output
    }
  }

  # Give each SRAM pin its own buffer
  # The buffer is fed from the input of the nearest register leaf buffer, so
  # that the SRAM is clocked with the registers around it and adds no load to
  # their leaf.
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

    # Place the buffer at the SRAM pin
    # The nearest ungated leaf can be far from a corner SRAM, and a long wire
    # behind the buffer gave that SRAM a slow clock edge.
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$added]
    set target [odb::dbNet_create $block sram_clock_$added]
    $target setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $target
    $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
    $buffer setPlacementStatus PLACED
    incr added
  }

  # Connect the pin (the divider goes back on the root net)
  $iterm connect $target
  utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$target getName]"
}

# Connect the new buffers' supplies
global_connect

# Count port budgets from the built tree
# The flow has unset SDC_FILE by now, so the constraints are read from
# FUNC_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Balance the gated branches
source $::env(FLOW_DIR)/clock_balance.tcl

# Read the constraints for the balanced tree
# The signoff SDC helper behind at_mean_arrival propagates every clock once
# the tree is built, so the repair below sees the built and balanced tree.
# The clocks are propagated here as well, so that this does not rest on the
# helper alone.
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by the built tree
source $::env(FLOW_DIR)/scan_order.tcl
global_connect

# Correct the divided clock's late arrival at the fast corner
# With both corners loaded, OpenSTA gives cfg_clk the slow corner's late
# arrival through the divider at the fast corner too (97 ps too late on r11),
# so hold repair would delay every path captured on cfg_clk, or on the
# forwarded clock, for nothing. The fast corner alone is timed in a session of
# its own, and the difference comes off those paths' hold uncertainty. At the
# slow corner, where the flow then reads their hold optimistically, hold does
# not bind. Paths launched on cfg_clk need no correction, because the early
# arrival is the fast corner's at both corners.
sta::worst_slack_cmd max
set mux_vertex [lindex [[get_pins u_clock_reset/u_cfg_clock_mux/u_cell/Y] vertices] 0]
set together [dict get [::clock_arrival::edges $mux_vertex rise max] {cfg_clk fast rise}]
set together [expr { $together * 1e12 }]
set ::env(LATENCY_ODB) $::env(RESULTS_DIR)/4_1_cfg_latency.odb
write_db $::env(LATENCY_ODB)
set output [exec openroad -no_init -no_splash -threads 1 -exit $::env(FLOW_DIR)/cfg_latency.tcl 2>@1]
file delete $::env(LATENCY_ODB)
if { ![regexp {late cfg_clk ([-0-9.]+)} $output -> alone] } {
  utl::error FLW 995 "no fast corner arrival of cfg_clk: $output"
}
set late_error [expr { $together - $alone }]
set corrected [expr { $::hold_uncertainty - $late_error }]
utl::info FLW 996 [format "cfg_clk late arrival at the fast corner %.1f ps together, %.1f ps alone, hold uncertainty %.1f ps into cfg_clk" \
  $together $alone $corrected]
foreach {launch capture} {core_clk cfg_clk cfg_clk_out cfg_clk cfg_clk cfg_clk_out} {
  set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $corrected
}

# Allow the kit's hold buffers
# The platform bars every xp cell. An HB cell gives several times the delay of
# the smallest buffer, which means far fewer buffers on the SRAM inputs and
# scan hops.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair timing against the port budgets
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(FLOW_DIR)/hold_repair.tcl
repair_hold $::env(HOLD_MARGIN) $::env(LEAF_HOLD_MARGIN)
detailed_placement
check_placement -verbose
