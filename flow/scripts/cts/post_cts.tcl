# Clock ports, tree balance and repair after the clock tree

source [file join [file dirname [info script]] balance_clocks.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]

# Buffer the register port's clock and read the constraints of the built tree
vd_buffer_clock_ports reg_clk
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# Balance the core clock's regions, then the register clock against them
vd_balance_clock_groups core_clk 0.1
vd_balance_register_clock
detailed_placement

# Read the constraints again and repair timing
# The port delays count from the mean clock arrival at the registers, which the balance
# moved for reg_clk.
source $::env(VD_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the buffers added here
global_connect
