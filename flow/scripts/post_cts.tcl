# Constraints after the clock tree
# Read the constraints again now that the tree is built, so that the port delays count
# from the mean clock arrival at the registers, and repair timing against them.
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
