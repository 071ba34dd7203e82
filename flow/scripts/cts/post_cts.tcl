# Constraints after the clock tree

# Balance the two trees
source [file join [file dirname [info script]] balance_clocks.tcl]

# Read the constraints again now that the tree is built
# The port delays then count from the mean clock arrival at the registers, and timing is
# repaired against them.
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
