# ECO stage entry

set ::vd_eco_prefix eco_

# Record where every cell stands
proc vd_record_locations {} {
  set ::vd_locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::vd_locations [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
}

# Take the wires off every net of a cell that moved
# repair_timing legalises as it goes, ahead of the locking in the ECO script, and a moved
# cell's old wires end off its pins, which detailed routing refuses (DRT-1010 in run r10).
proc vd_unroute_moved {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::vd_locations $name] ||
        [dict get $::vd_locations $name] eq [concat [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: wires taken off [dict size $nets] nets of moved cells"
}

# Record the cells ahead of the incremental reroute and unroute those that moved
rename ::global_route ::vd_eco_global_route
proc ::global_route {args} {
  if {[lsearch -exact $args -start_incremental] >= 0} {
    vd_record_locations
  }
  if {[lsearch -exact $args -end_incremental] < 0} {
    return [::vd_eco_global_route {*}$args]
  }
  vd_unroute_moved
  # Incremental routing runs no congestion iterations; on overflow the stage routes in full
  # once, as at global routing (grt_setup.tcl), and the routed nets keep their wires.
  if {![catch {::vd_eco_global_route {*}$args} message]} {
    return
  }
  if {![string match "*GRT-0116*" $message]} {
    error $message
  }
  puts "eco: incremental routing ended with overflow, routing again in full"
  ::vd_eco_global_route -congestion_iterations 30 \
    {*}[lsearch -all -inline -not -exact $args -end_incremental]
}

source [file join [file dirname [info script]] routing.tcl]

# Follow the hold repair with delay cells
# The repair aims at 0.1 ns at the fast corner: in a trial on run r25's routed database a scan
# path left at +0.050 ns read -0.006 ns on its own routed wires (u_survivor/read_word[0] to
# read_select[2]), since the ECO's detailed routing then also rerouted the 1,400 or so nets
# with extended points, clock nets among them, and the nets that it changed have no wires
# while it repairs.
source [file join [file dirname [info script]] hold_delays.tcl]
rename ::repair_timing ::vd_eco_repair_timing
proc ::repair_timing {args} {
  ::vd_eco_repair_timing {*}$args
  if {[lsearch -exact $args -hold] >= 0} {
    vd_insert_hold_delays 3 0.1 2.0
  }
}

source [file join [file dirname [info script]] eco.tcl]
