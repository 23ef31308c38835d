# Hold repair on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Extract the routed wires for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
file delete $eco_spef

# Hold the routed cells in place
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Insert hold cells where the routed slack falls short
# The flow's extraction gives sign-off's slack, so only a missed endpoint
# gets a cell, with 1 ps to cover the new cell's own wires.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(FLOW_DIR)/hold_repair.tcl
set before [llength [$block getInsts]]
global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added [expr { [llength [$block getInsts]] - $before }]
utl::info FLW 1010 "Hold repair after routing: $added cells"

# Route the whole design again from its guides
# A detailed route over the kept wires reported 720,145 violations a third of
# the way through its first pass on r11, so every signal wire is taken off
# and the guides, with the new nets', are routed from scratch.
if { $added > 0 } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  if { ![design_is_routed] } {
    utl::error FLW 1011 "the design has unrouted nets after the hold repair"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
