# Hold cell rule

# Count a cell by its master (every HB delay cell) or by its name (every cell
# that hold repair named), so that neither escapes the count.
proc is_hold_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match HB* $master] || [string match hold* [file tail [$inst getName]]] }]
}
