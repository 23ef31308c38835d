# Slack of the routed ECO on the router's extraction

# Read the routed ECO
# This runs in a session of its own, because extraction re-orders every
# net's wires and drops the router's patches, which must not reach the
# database that is routed or written.
# Scan shift is checked on the project's own constraints, as sign-off does,
# on the parasitics that the functional run extracted.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_CHECK_MODE)
load_design $::env(ECO_CHECK_ODB) [expr { $mode == "func" ? "5_0_base.sdc" : "5_route_check_shift.sdc" }]

# Give shift the built tree and the derates that the flow's final constraints carry
if { $mode == "shift" } {
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set sram_cells [get_lib_cells {fakeram*/* fakeregfile*/*}]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Extract both corners
set spef $::env(RESULTS_DIR)/5_route_check.spef
if { $mode == "func" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# List the endpoints below the margins
foreach kind {max min} {
  set limit [expr { $kind == "max" ? 0 : $::env(ECO_HOLD_MARGIN) }]
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    set pin [$path_end pin]
    set term [sta::sta_to_db_pin $pin]
    set name [expr { $term == "NULL" ? [get_full_name $pin] : "[[$term getInst] getName]/[[$term getMTerm] getName]" }]
    puts [format "check: miss %s %s %s %.1f" $mode $kind $name [expr { [$path_end slack] * 1e12 }]]
  }
  puts [format "check: worst %s %s %.1f" $mode $kind [expr { [sta::worst_slack_cmd $kind] * 1e12 }]]
}
