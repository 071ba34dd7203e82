# ECO stage: antenna rounds, fill and final report on the ECO's routed database
# Run by eco.tcl in a session of its own (see there), with the ECO's environment.

set ::vd_eco_prefix eco_
read_db $::env(VD_ECO_ROUTED)
source [file join [file dirname [info script]] .. route drt_setup.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Repair the antennas of the rerouted nets
# Rerouted nets can break the antenna rules again (31 nets after run r19's ECO, which
# had no repair of its own), so the stage repairs them and routes again, up to three rounds
# while any net is over. The repair takes no margin on the ratio, as the routing stage's
# rounds after detailed routing: the wires are routed, and each round routes again. With a
# 30% margin it took 199 nets for violations where the check found 2 (run r44). Each routing
# first re-encodes the wires that the router would misread (routing.tcl), and the session
# first closes the gaps in the diode names (drt_setup.tcl, as it is sourced), since a taken
# name stopped the repair on a segmentation fault (runs r44 and r46). In run r25 one round left one net of five over the
# rule (u_survivor/net5722, 1,298.81 against 400 at sign-off).
set antenna_nets [check_antennas]
set antenna_round 0
while {$antenna_nets > 0 && $antenna_round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(VD_ECO_REPORTS)/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
  set left [check_antennas]
  puts "eco: antenna round [incr antenna_round], $antenna_nets nets over the rules before it, $left after"
  set antenna_nets $left
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# Write the result, then judge it
# The database is written ahead of the extraction, which drops the minimum-area patches.
write_db $::env(VD_ECO)
source [file join [file dirname [info script]] timing_setup.tcl]
extract after $::env(VD_ECO)
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
vd_eco_report after
