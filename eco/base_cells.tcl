# Instances of the base

read_db $::env(ECO_BASE_ODB)
set output [open $::env(ECO_BASE_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $output "[$inst getName]\t[[$inst getMaster] getName]"
}
close $output
