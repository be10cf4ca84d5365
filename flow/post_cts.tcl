# Repair after the clock tree

# Read the SDC again with the tree built, so that port budgets count from the
# mean clock arrival at the registers, then repair and legalize.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
