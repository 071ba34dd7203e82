# Setup and hold slack of the CONTROL fields to the set register, at one corner
#
# ECO 1's force fields of CONTROL run on reg_clk and steer the set register's next state, which
# runs on core_clk (reg_clk is core_clk divided by two, so the crossing is timed as a synchronous
# one). Run once per corner in a session of its own, on the final database and the sign-off's
# SPEF of that corner. VD_FROM lists the field flip-flops' instances. Writes the worst setup and
# hold slack from their clock pins to the set register's D pins, and fails if none is timed.
foreach name {VD_FINAL VD_KIT VD_CORNER VD_SPEF VD_SDC VD_FROM VD_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "crossing_slack: $name is not set"
  }
}
set corner $::env(VD_CORNER)
set sram_view [dict get {ss_100C_1v60 slow tt_025C_1v80 "" ff_n40C_1v95 fast} $corner]
read_db $::env(VD_FINAL)
read_liberty $::env(VD_KIT)/lib/sky130_fd_sc_hd__${corner}.lib
if {$sram_view eq ""} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
} else {
  read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_${sram_view}.lib
}
read_spef $::env(VD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VD_SDC)
set_propagated_clock [all_clocks]

set from {}
foreach name $::env(VD_FROM) {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    error "crossing_slack: no clock pin on $name"
  }
  lappend from $pin
}
set to [get_pins -quiet -hierarchical {u_input/set_q*/D}]
if {[llength $to] == 0} {
  error "crossing_slack: no set register D pins"
}
set lines [list "CONTROL fields to the set register at $corner ($::env(VD_SPEF))"]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "crossing_slack: no $kind path from the fields to the set register"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  lappend lines [format "%-5s %d paths, worst slack %+.3f ns, %s to %s" $kind [llength $paths] $worst $start $end]
}
set handle [open $::env(VD_REPORT) a]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
