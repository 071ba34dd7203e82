# ECO stage: raise the drivers of the pins that the rerouting left over the slew limit
# Run by eco.tcl in a session of its own on the ECO's routed database, ahead of the antenna
# rounds. The ECO repairs on the extracted wires of the routed database and then reroutes the
# nets that it changed and those of moved cells, 686 in run r60; some rerouted nets came out
# longer, and pins that read 0.28 to 0.40 ns before the ECO read 0.51 to 0.54 ns after it at
# ss_100C_1v60 (10 pins on the ECO's own extraction, none of them repaired, since none was
# over before). This round extracts the rerouted wires, raises or buffers the drivers of pins
# still over 0.47 ns with the ECO's own rule (slew_repair.tcl), legalises only the changed
# cells and routes again only their nets. It keeps its input when no pin is over. eco.tcl runs
# it twice, since its own rerouting can leave a pin near the limit (one at 0.497 ns after a
# first round at 0.48 ns on run r60's ECO).

set ::vd_eco_prefix eco_
read_db $::env(VD_ECO_ROUTED)
source [file join [file dirname [info script]] .. route drt_setup.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] timing_setup.tcl]
source [file join [file dirname [info script]] slew_repair.tcl]
source [file join [file dirname [info script]] corridor_guides.tcl]

extract rerouted $::env(VD_ECO_ROUTED)
set ::clock_tree_built 1
source $::env(VD_FLOW_SDC)
vd_eco_report "after rerouting"
set over 0
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  if {[get_property $pin slew_max] > 0.47} {
    incr over
  }
}
if {$over == 0} {
  puts "eco: no pin over 0.47 ns after rerouting, the routed database is kept"
  exit
}

global_route -start_incremental
set before_insts [dict create]
set before_places [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
  dict set before_places [$inst getName] [$inst getLocation]
}
vd_upsize_slow_drivers 0.47 $::env(VD_KIT)/dont_use.txt ${::vd_eco_prefix}rerouted_
vd_eco_report "after the slew repair of the rerouted wires"

# Legalise only the changed cells and route their nets again
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]
      || [dict get $before_places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted after the slew repair of the rerouted wires"
global_route -end_incremental
vd_corridor_guides
detailed_route -output_drc $::env(VD_ECO_REPORTS)/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
write_db $::env(VD_ECO_ROUTED)
