# Divided clock latency at the fast corner alone

# Read the database and the fast corner's libraries
read_db $::env(LATENCY_ODB)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Print the late arrival of cfg_clk at the clock mux
sta::worst_slack_cmd max
set vertex [lindex [[get_pins u_clock_reset/u_cfg_clock_mux/u_cell/Y] vertices] 0]
dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
  if { [lindex $key 0] == "cfg_clk" } {
    puts [format "late cfg_clk %.3f" [expr { $seconds * 1e12 }]]
  }
}
