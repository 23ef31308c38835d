# Instance boxes of a stage database, by top-level unit

# Read the database named by ODB
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Read the cells that an ECO added, if NEW_CELLS names its record
set added {}
if {[info exists ::env(NEW_CELLS)]} {
  set input [open $::env(NEW_CELLS)]
  while {[gets $input line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] == "added"} {
      dict set added [lindex $fields 1] 1
    }
  }
  close $input
}

# Write the die, then one line per instance, to BOXES
set die [$block getDieArea]
puts $out [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[dict exists $added $name]} {
    set unit eco
  } elseif {[dict size $added] > 0} {
    set unit base
  } elseif {[regexp {^(u_[a-z_0-9]+)/} $name -> top]} {
    set unit $top
  } else {
    set unit other
  }
  puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
puts "placement boxes written to $::env(BOXES)"
