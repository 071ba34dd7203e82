# Clock ports, tree balance and repair after the clock tree

source [file join [file dirname [info script]] balance_clocks.tcl]
source [file join [file dirname [info script]] clock_regions.tcl]
source [file join [file dirname [info script]] clock_split.tcl]

# Buffer the register port's clock and read the constraints of the built tree
vd_buffer_clock_ports reg_clk
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
detailed_placement
estimate_parasitics -placement

# Split the slow leaf nets
# 0.18 ns at ss_100C_1v60 is about 120 ps at tt_025C_1v80, which leaves room for the routed
# wires under the 150 ps limit. Each copy loads the net above the leaf. With groups of
# 150 um, a table entry's root net reached 0.494 ns at ss_100C_1v60 against the 0.5 ns
# limit, so the groups span up to 250 um.
vd_split_clock_nets 0.18 250 clock_split_
detailed_placement
estimate_parasitics -placement

# Repeat the far loads of long clock nets, whose routed wires run far longer than estimated
vd_repeat_far_clock_loads 300 250 clock_repeat_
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
