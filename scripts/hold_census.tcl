# Hold cell census of one stage database
#
# Prints one line per hold cell, so that scripts/hold_census can join the
# stages and count by class. Hold cells are found by the rule in
# scripts/hold_cells.tcl, which scripts/check_cells counts by too.
#
#   cell NAME MASTER ENDPOINT_CLASSES LAUNCH CAPTURE_LIST
#   hop LAUNCH CAPTURE LAUNCH_LEAF CAPTURE_LEAF LAUNCH_BRANCH CAPTURE_BRANCH HOLD_CELLS
#   end
#
# The "hop" lines list every scan hop of the database (flop to flop through
# buffers only), with the number of hold cells on it.

read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# Load the hold cell rule
source [file join [file dirname [info script]] hold_cells.tcl]

# A cell that passes its input through: any buffer, delay or hold cell
proc is_pass_cell { inst } {
  set master [[$inst getMaster] getName]
  if { [is_hold_cell $inst] } {
    return 1
  }
  return [expr { [string match BUF* $master] && ![string match clkbuf* [$inst getName]] }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock branch of a register: the nearest clock gate, the clock mux or
# the core_clk port above its clock pin
proc branch_of { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return "gate:[$inst getName]"
    }
    if { ![string match BUF* $master] && ![string match HB* $master] } {
      return "cell:[$inst getName]"
    }
    set net [input_net $inst]
  }
}

proc clock_of { inst } {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    return [list none none]
  }
  set net [$clock_pin getNet]
  if { ![info exists ::branch([$net getName])] } {
    set ::branch([$net getName]) [branch_of $net]
  }
  return [list [$net getName] $::branch([$net getName])]
}

# Endpoints behind a net, through pass cells
proc endpoints { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if { [$master isBlock] } {
      lappend found [list sram [$inst getName]/$pin]
    } elseif { [is_pass_cell $inst] } {
      set next [output_net $inst]
      if { $next != "NULL" } {
        lappend found {*}[endpoints $next]
      }
    } elseif { [string match SDF* [$master getName]] && $pin == "SI" } {
      lappend found [list scan [$inst getName]]
    } elseif { [string match SDF* [$master getName]] || [string match DFF* [$master getName]] } {
      lappend found [list data [$inst getName]/$pin]
    } else {
      lappend found [list logic [$inst getName]/$pin]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# Source of a net, back through pass cells
proc source_of { net } {
  set hops 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $hops]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list none [$net getName] $hops]
    }
    set inst [$driver getInst]
    if { ![is_pass_cell $inst] } {
      return [list [[$inst getMaster] getName] [$inst getName] $hops]
    }
    if { [is_hold_cell $inst] } {
      incr hops
    }
    set net [input_net $inst]
  }
}

# One line per hold cell
foreach inst [$block getInsts] {
  if { ![is_hold_cell $inst] } {
    continue
  }
  set classes {}
  set captures {}
  set out [output_net $inst]
  if { $out != "NULL" } {
    foreach item [endpoints $out] {
      lappend classes [lindex $item 0]
      lappend captures [lindex $item 1]
    }
  }
  set source [source_of [input_net $inst]]
  set classes [lsort -unique $classes]
  if { $classes == {} } {
    set classes none
  }
  puts "cell [$inst getName] [[$inst getMaster] getName] [join $classes ,] [lindex $source 1] [join $captures ,]"
}

# One line per scan hop
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set scan_input [$inst findITerm SI]
  if { [$scan_input getNet] == "NULL" } {
    continue
  }
  lassign [source_of [$scan_input getNet]] master launch hold_cells
  if { ![string match SDF* $master] } {
    puts "hop $master:$launch [$inst getName] - - - - $hold_cells"
    continue
  }
  lassign [clock_of [$block findInst $launch]] launch_leaf launch_branch
  lassign [clock_of $inst] capture_leaf capture_branch
  puts "hop $launch [$inst getName] $launch_leaf $capture_leaf $launch_branch $capture_branch $hold_cells"
}
puts end
