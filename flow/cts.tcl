# After the clock tree

# Read the constraints again now that the tree exists: the port budgets then
# count from the mean clock arrival at the registers. The flow has unset
# SDC_FILE by now, so the path comes from a variable of this block.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

# Repair setup and hold against the real port budgets
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
