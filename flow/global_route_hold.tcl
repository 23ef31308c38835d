# Hold repair after global routing

# Allow the kit's hold buffers
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair hold on global routing parasitics
source $::env(FLOW_DIR)/hold_repair.tcl
global_route -start_incremental
estimate_parasitics -global_routing
repair_hold $::env(HOLD_MARGIN) $::env(LEAF_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose
