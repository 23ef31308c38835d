# Worst paths of one mode and corner

# Inputs from worst_paths
set odb_file $::env(PATHS_ODB)
set corner $::env(PATHS_CORNER)
set sdc_file $::env(PATHS_SDC)
set spef_file $::env(PATHS_SPEF)
set count $::env(PATHS_COUNT)

# Read the database and the corner's libraries
source [file join [file dirname [info script]] read_corner.tcl]
read_corner $odb_file $corner

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if { $spef_file != "" } {
  read_spef $spef_file
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# Name the unit of a pin
proc unit_of { name } {
  if { [regexp {^(u_[a-z_]+)} $name -> unit] } {
    return $unit
  }
  return port
}

# Report the worst setup and hold paths
foreach kind {max min} {
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -sort_by_slack] {
    # Walk back from the end to the launching register's clock pin or the input port
    set pins [[$path_end path] pins]
    set end [get_full_name [lindex $pins 0]]
    set depth 0
    set start ""
    foreach pin [lrange $pins 1 end] {
      if { [$pin is_top_level_port] } {
        set start [get_full_name $pin]
        break
      }
      if { [get_property $pin is_register_clock] } {
        set start [get_full_name $pin]
        incr depth -1
        break
      }
      if { [$pin is_driver] } {
        incr depth
      }
    }
    # Report the path
    # The depth leaves out the launching register's output.
    puts [format "worst_paths: %s %s %s %.1f ps depth %d from %s (%s) to %s (%s)" \
      $corner [expr { $kind == "max" ? "setup" : "hold" }] [get_name [$path_end target_clk]] \
      [expr { [$path_end slack] * 1e12 }] $depth \
      $start [unit_of $start] $end [unit_of $end]]
  }
}
