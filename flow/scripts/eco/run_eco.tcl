# ECO stage entry

# Let the incremental reroute end with overflow
# The overflow that stays at the SRAM pins would stop the ECO's incremental reroute. The
# session has no full global route to set the flag, so the start of the incremental mode
# takes it too, or the repair's own reroutes stop on it (GRT-0232 in run r10).
rename ::global_route ::vd_eco_global_route
proc ::global_route {args} {
  if {[lsearch -exact $args -allow_congestion] < 0} {
    lappend args -allow_congestion
  }
  ::vd_eco_global_route {*}$args
}

# Hold the ECO's detailed routing to the flow's iteration limit
rename ::detailed_route ::vd_eco_detailed_route
proc ::detailed_route {args} {
  if {[lsearch -exact $args -droute_end_iter] < 0} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  ::vd_eco_detailed_route {*}$args
}

source [file join [file dirname [info script]] .. route eco.tcl]
