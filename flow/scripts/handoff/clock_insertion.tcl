# Clock insertion delays at one corner

foreach name {VD_FINAL VD_KIT VD_CORNER VD_SDC VD_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_insertion: $name is not set"
  }
}
set corner $::env(VD_CORNER)
set cell_lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set sram_lib [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}]

# Load the corner
read_db $::env(VD_FINAL)
read_liberty $::env(VD_KIT)/lib/$cell_lib
read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$sram_lib.lib
read_spef $::env(VD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VD_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Print one group of clock pins
# Arrivals are the late rising edge at each pin, counted from the clock port.
proc group {clock name pins} {
  global corner
  if {[llength $pins] == 0} {
    error "clock_insertion: no $name pins on $clock"
  }
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "clock_insertion: no arrival at [get_full_name $pin]"
    }
    lappend values [expr {1000.0 * $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "INSERTION %s %s %s %d %.1f %.1f %.1f %.1f" $corner $clock [string map {" " _} $name] \
    [llength $pins] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# Find the registers that a group of ports reaches
proc port_registers {ports direction} {
  set pins {}
  foreach port $ports {
    if {$direction eq "in"} {
      set paths [find_timing_paths -from $port -path_delay max]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -path_delay max]
      set side startpoint
    }
    foreach path $paths {
      set inst [get_cells -quiet -of_objects [get_property $path $side]]
      foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock==1"] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return [get_pins [lsort -unique $pins]]
}

# Measure each tree
set sram_pins [get_pins -hierarchical {*u_sram/clk0 *u_sram/clk1}]
set means {}
foreach clock {core_clk reg_clk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
    if {[lsearch -exact $sram_pins $pin] >= 0} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  dict set means $clock [group $clock registers $registers]
  if {[llength $srams]} {
    group $clock "SRAM clock pins" $srams
  }
}

# Measure the port registers
foreach {name pattern direction clock} {
  "west input registers" in_* in core_clk
  "east output registers" out_* out core_clk
  "register port inputs" s_axi_* in reg_clk
  "register port outputs" s_axi_* out reg_clk
} {
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  group $clock $name [port_registers [get_ports $pattern -filter "direction == $wanted"] $direction]
}
puts [format "TREES %s %.1f" $corner [expr {[dict get $means core_clk] - [dict get $means reg_clk]}]]
