# Detailed routing in the ECO's sessions (sourced by run_eco.tcl and antenna_round.tcl)

# Take the layer range of the ECO's detailed routing from set_routing_layers
# This OpenROAD takes it only from there (DRT-0509 in run r10).
# Detailed routing also misreads some of the routed database's own wires as non-orthogonal
# (DRT-1010 on 53 untouched nets in run r19): where a path turns into a point with an end
# extension (wire_turns.tcl). Those nets are re-encoded ahead of each routing, and keep their
# wires. Should the router still report some, those lose their wires and the routing runs
# again. Each routing reports the nets whose wires it changed.
source [file join [file dirname [info script]] wire_turns.tcl]
if {[info commands ::vd_eco_detailed_route] eq ""} {
  rename ::detailed_route ::vd_eco_detailed_route
  proc ::detailed_route {args} {
    set bottom [lsearch -exact $args -bottom_routing_layer]
    set top [lsearch -exact $args -top_routing_layer]
    if {$bottom >= 0 && $top >= 0} {
      set_routing_layers -signal "[lindex $args [expr {$bottom + 1}]]-[lindex $args [expr {$top + 1}]]"
      set args [lreplace $args [expr {max($bottom, $top)}] [expr {max($bottom, $top) + 1}]]
      set args [lreplace $args [expr {min($bottom, $top)}] [expr {min($bottom, $top) + 1}]]
    }
    vd_split_extended_turns
    set before [vd_wire_signatures]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {::vd_eco_detailed_route {*}$args} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        vd_report_rerouted $before "detailed routing"
        return
      }
      set count 0
      foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $output] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      if {$count == 0} {
        error $message
      }
      puts "eco: wires taken off $count nets that detailed routing could not read back"
    }
    error "eco: detailed routing still fails after $attempt attempts"
  }
}
