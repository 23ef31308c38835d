# Pins of the base layout

# Place every pin where the base layout has it
# The patched layout keeps the block's footprint, so the pin placer's own
# order, which follows the netlist, is replaced by the base's.
source $::env(BASE_PINS)
utl::info FLW 1200 "Pins placed as in $::env(BASE_PINS)"

# Write the stage's database again
# The flow writes it before this hook runs.
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
