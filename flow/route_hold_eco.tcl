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
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Insert hold cells where the routed slack falls short
# The margin covers only the difference between this extraction and
# sign-off's, because both read the routed wires.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source $::env(FLOW_DIR)/hold_repair.tcl
global_route -start_incremental
repair_hold $::env(ECO_HOLD_SLACK_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net that a new cell joined
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  if { [dict exists $placed [$inst getName]] } {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1010 "Hold repair after routing: $added cells, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_eco.rpt

# Route the new and cut nets
if { $added > 0 } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
if { ![design_is_routed] } {
  utl::error FLW 1011 "the design has unrouted nets after the hold repair"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
