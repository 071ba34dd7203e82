# ECO stage entry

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
  if {[lsearch -exact $args -end_incremental] >= 0} {
    vd_unroute_moved
  }
  ::vd_eco_global_route {*}$args
}

# Take the layer range of the ECO's detailed routing from set_routing_layers
# This OpenROAD takes it only from there (DRT-0509 in run r10).
rename ::detailed_route ::vd_eco_detailed_route
proc ::detailed_route {args} {
  set bottom [lsearch -exact $args -bottom_routing_layer]
  set top [lsearch -exact $args -top_routing_layer]
  if {$bottom >= 0 && $top >= 0} {
    set_routing_layers -signal "[lindex $args [expr {$bottom + 1}]]-[lindex $args [expr {$top + 1}]]"
    set args [lreplace $args [expr {max($bottom, $top)}] [expr {max($bottom, $top) + 1}]]
    set args [lreplace $args [expr {min($bottom, $top)}] [expr {min($bottom, $top) + 1}]]
  }
  ::vd_eco_detailed_route {*}$args
}

# Follow the hold repair with delay cells
source [file join [file dirname [info script]] hold_delays.tcl]
rename ::repair_timing ::vd_eco_repair_timing
proc ::repair_timing {args} {
  ::vd_eco_repair_timing {*}$args
  if {[lsearch -exact $args -hold] >= 0} {
    vd_insert_hold_delays 3 0.05 2.0
  }
}

source [file join [file dirname [info script]] eco.tcl]
