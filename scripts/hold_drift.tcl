# Hold slack of every endpoint of one stage database, at one corner
#
# Prints "slack ENDPOINT PICOSECONDS" for every endpoint whose hold slack is
# below DRIFT_BOUND ps, and "done COUNT" at the end. scripts/hold_drift joins
# the stages. The constraints are the flow's: the functional SDC with scan_en
# left free, so that scan hops are timed too, and the port budgets counted
# from the built tree.

set odb_file $::env(DRIFT_ODB)
set corner $::env(DRIFT_CORNER)
set parasitics $::env(DRIFT_PARASITICS)
set bound $::env(DRIFT_BOUND)

# Read the database and the corner's libraries
source [file join [file dirname [info script]] read_corner.tcl]
read_corner $odb_file $corner

set ::env(FLOW_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(DRIFT_SDC)
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(DRIFT_LAYER_RC)
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_route {
    if { ![grt::have_routes] } {
      puts "hold_drift: FAIL, [file tail $odb_file] holds no global routes"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  default { read_spef $parasitics }
}

# One line per endpoint below the bound
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $bound] {
  set pin [[$path_end path] pin]
  puts [format "slack %s %.2f" [get_full_name $pin] [expr { [$path_end slack] * 1e12 }]]
  incr count
}
puts "done $count"
