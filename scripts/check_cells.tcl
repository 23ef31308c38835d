# Cell mix and utilization

# Inputs from check_cells
set odb_file $::env(CHECK_ODB)
set items $::env(CHECK_ITEMS)
set slvt_limit $::env(CHECK_SLVT_LIMIT)
set utilization_limit $::env(CHECK_UTILIZATION_LIMIT)
set hold_limit $::env(CHECK_HOLD_LIMIT)
set failures 0

proc fail { message } {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass { message } {
  puts "PASS  $message"
}

# Load the hold cell rule
source [file join [file dirname [info script]] hold_cells.tcl]

# Read the database
puts "check_cells: reading [file tail $odb_file]"
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances by master class
set physical [dict create taps 0 "fillers and decaps" 0 ties 0 endcaps 0 "antenna cells" 0]
set flavors [dict create]
set hold_cells [dict create]
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  switch -glob [$master getType] {
    CORE_WELLTAP { dict incr physical taps }
    CORE_SPACER { dict incr physical "fillers and decaps"; continue }
    CORE_TIEHIGH - CORE_TIELOW { dict incr physical ties }
    ENDCAP* { dict incr physical endcaps }
    CORE_ANTENNACELL { dict incr physical "antenna cells" }
    default {
      incr cells
      if { [is_hold_cell $inst] } {
        set by_name [string match hold* [file tail [$inst getName]]]
        dict incr hold_cells "[$master getName] [expr { $by_name ? {named hold} : {named otherwise} }]"
      }
      set flavor other
      regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
      dict incr flavors $flavor
    }
  }
  set cell_area [expr { $cell_area + $area }]
}

# Report the physical-only cells
set listed {}
dict for {kind count} $physical {
  lappend listed "$count $kind"
}
puts "check_cells: $cells logic cells and $macros macros"
puts "check_cells: physical-only cells, not in the SLVT share: [join $listed {, }]"

# SLVT share of the logic cells
if { "slvt" in $items } {
  set slvt [expr { [dict exists $flavors SL] ? [dict get $flavors SL] : 0 }]
  set mix {}
  foreach flavor [lsort [dict keys $flavors]] {
    lappend mix "[dict get $flavors $flavor] $flavor"
  }
  puts "check_cells: cells by flavour: [join $mix {, }]"
  if { $cells == 0 } {
    fail "no logic cells in [file tail $odb_file]"
  } else {
    set share [expr { 100.0 * $slvt / $cells }]
    set figure [format "SLVT share %.1f%% (%d of %d cells), limit %s%%" $share $slvt $cells $slvt_limit]
    if { $share > $slvt_limit } {
      fail $figure
    } else {
      pass $figure
    }
  }
}

# Utilization of the core
# Taps and ties count, because they hold sites. Fillers and decaps do not.
if { "utilization" in $items } {
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
  if { $core_area <= 0 } {
    fail "no core area in [file tail $odb_file]"
  } else {
    set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
    set figure [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %s%%" \
      $utilization $cell_area $macro_area $core_area $utilization_limit]
    if { $utilization > $utilization_limit } {
      fail $figure
    } else {
      pass $figure
    }
  }
}

# Hold cells
if { "hold" in $items } {
  set total 0
  dict for {kind count} $hold_cells {
    puts "check_cells: hold cells $kind: $count"
    incr total $count
  }
  set figure "hold cells $total of $cells cells, limit $hold_limit"
  if { $total > $hold_limit } {
    fail $figure
  } else {
    pass $figure
  }
}

# Result
if { $failures > 0 } {
  puts "check_cells: $failures failures in [file tail $odb_file]"
  exit 1
}
puts "check_cells: all targets met in [file tail $odb_file]"
