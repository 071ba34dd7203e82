# Report the slew at every clock pin of a routed database at one corner
# A report, not a check: the sign-off's clocks check holds the limit on the final database. This
# one reads the routed database before the ECO, with parasitics extracted for the corner, to show
# what the clock-tree stage left (flip-flops, clock gates and SRAM clock pins).
# VD_ODB, VD_SPEF, VD_CORNER (a Liberty corner such as tt_025C_1v80), VD_SDC; VD_KIT (build/kit).

foreach name {VD_ODB VD_SPEF VD_CORNER VD_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_pin_slew: $name is not set"
  }
}
set kit [expr {[info exists ::env(VD_KIT)] ? $::env(VD_KIT) : "build/kit"}]
set limit [expr {[info exists ::env(VD_LIMIT_NS)] ? $::env(VD_LIMIT_NS) : 0.150}]
read_db $::env(VD_ODB)
read_liberty $kit/lib/sky130_fd_sc_hd__$::env(VD_CORNER).lib
# The SRAM has a typical view only; the kit's run-time copy without the pin limits serves every corner
set sram_lib $kit/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_slow.lib
if {![file exists $sram_lib]} {
  error "clock_pin_slew: no SRAM view $sram_lib"
}
read_liberty $sram_lib
read_spef $::env(VD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VD_SDC)
set_propagated_clock [all_clocks]
set rows {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1 && direction==input"] {
  lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {[llength $rows] == 0} {
  error "clock_pin_slew: no clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
puts [format "clock pins %d at %s, %d over %.3f ns, worst %.1f ps at %s" [llength $rows] \
  $::env(VD_CORNER) $over $limit [expr {[lindex $rows 0 0] * 1000}] [lindex $rows 0 1]]
