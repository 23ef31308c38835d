# Scan chain stitching

# Chain rules, shared with flow/scan_order.tcl
source $::env(FLOW_DIR)/scan_rules.tcl

# Chains and limits
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set chain_limit 1500
set ::band_height [expr { 5.4 * $dbu }]
set ::cfg_clock_cell u_clock_reset/u_cfg_clock_mux/u_cell

# Find a clock net's tree through the clock gates
proc clock_tree_of { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "core_clk" } {
        return core
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 940 "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if { [$inst getName] == $::cfg_clock_cell } {
      return cfg
    }
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      utl::error FLW 941 "clock net [$net getName] is driven by [$inst getName], not a clock gate"
    }
    set net [[$inst findITerm CLK] getNet]
  }
}

# Sort the scan flops by clock tree
set flops(core) {}
set flops(cfg) {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![info exists tree_of([$clock_net getName])] } {
    set tree_of([$clock_net getName]) [clock_tree_of $clock_net]
  }
  lappend flops($tree_of([$clock_net getName])) $inst
}
utl::info FLW 942 "Scan flops: [llength $flops(core)] on core_clk, [llength $flops(cfg)] on cfg_clk"

# Order flops in a serpentine of bands
proc serpentine { insts } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $::band_height) }]
    set key [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Cut the core flops into seven strips
# Each chain holds the flops of one clock tree, so that no chain needs a
# lockup latch.
set core_chains [expr { $chain_count - 1 }]
set by_x {}
foreach inst $flops(core) {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set strip_size [expr { ([llength $by_x] + $core_chains - 1) / $core_chains }]
set chains {}
for { set strip 0 } { $strip < $core_chains } { incr strip } {
  set members {}
  foreach item [lrange $by_x [expr { $strip * $strip_size }] [expr { ($strip + 1) * $strip_size - 1 }]] {
    lappend members [lindex $item 1]
  }
  lappend chains [serpentine $members]
}

# Put the cfg domain on the last chain
lappend chains [serpentine $flops(cfg)]

# Apply both rules and check each chain's length
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [divider_inside [second_stage_after_first [lindex $chains $index]]]
  if { [llength $chain] == 0 || [llength $chain] > $chain_limit } {
    utl::error FLW 943 "chain $index has [llength $chain] flops, limit $chain_limit"
  }
  lset chains $index $chain
}

# Remove a net's driver and its cone
proc remove_driver_cone { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if { [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 } {
      remove_driver_cone $input
      odb::dbNet_destroy $input
    }
  }
}

# Stitch QN to SI along each chain, with a buffer at the scan output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set old_si_nets {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  foreach inst [lindex $chains $index] {
    set scan_input [$inst findITerm SI]
    lappend old_si_nets [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous

    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $previous
    }
    puts $chain_file "$index $position [$inst getName]"
    incr position
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  remove_driver_cone $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chains $index end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "Chain $index: [llength [lindex $chains $index]] flops"
}
close $chain_file

# Remove the tie cells that held the scan inputs low
set removed 0
foreach net [lsort -unique $old_si_nets] {
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    remove_driver_cone $net
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 945 "Removed $removed tie nets of the unstitched scan inputs"

# Connect the new buffers' supplies
global_connect
