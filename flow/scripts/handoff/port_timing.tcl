# Port timing at one corner, from the timing model or the flat netlist

foreach name {VD_VIEW VD_CORNER VD_KIT VD_PORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
}
set corner $::env(VD_CORNER)
set cell_lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set sram_lib [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}]
read_liberty $::env(VD_KIT)/lib/$cell_lib
read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$sram_lib.lib

# Load the model in a wrapper, or the flat netlist with its parasitics
if {$::env(VD_VIEW) eq "liberty"} {
  read_liberty $::env(VD_LIB)
  read_verilog $::env(VD_WRAPPER)
  link_design vd_slice_wrapper
} else {
  read_verilog $::env(VD_NETLIST)
  link_design vd_slice
  read_spef $::env(VD_SPEF)
}

# Time every port against its clock at the port, with no budget and no uncertainty
create_clock -name core_clk -period 13.333 -waveform {0.0 6.6665} [get_ports core_clk]
create_clock -name reg_clk -period 26.666 -waveform {0.0 13.333} [get_ports reg_clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 0.5 [current_design]

# Propagate the clocks in both views
# With ideal clocks OpenSTA takes the model's internal clock tree delay out of every arc.
set_propagated_clock [all_clocks]

# Derate the flat netlist as mode func does
# The model is timed as a chip would read it, with no derate of its own.
if {$::env(VD_VIEW) eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
}

# Return the slack of the first path found
proc slack_of {paths port} {
  if {[llength $paths] == 0} {
    error "port_timing: no timed path at $port"
  }
  return [get_property [lindex $paths 0] slack]
}

# Report each port's setup and hold, or its clock-to-output
foreach entry $::env(VD_PORTS) {
  lassign [split $entry :] port clock
  set period [get_property [get_clocks $clock] period]
  set object [get_ports $port]
  # Read each slack at once, since the next search frees the paths of the last
  if {[get_property $object direction] eq "input"} {
    set_input_delay 0 -clock $clock $object
    set setup [slack_of [find_timing_paths -from $object -path_delay max] $port]
    set hold [slack_of [find_timing_paths -from $object -path_delay min] $port]
  } else {
    set_output_delay 0 -clock $clock $object
    set setup [slack_of [find_timing_paths -to $object -path_delay max] $port]
    set hold [slack_of [find_timing_paths -to $object -path_delay min] $port]
  }
  if {[get_property $object direction] eq "input"} {
    puts [format "PORT %s %s %s %s setup %.3f hold %.3f" $::env(VD_VIEW) $corner $port $clock \
      [expr {$period - $setup}] [expr {-$hold}]]
  } else {
    puts [format "PORT %s %s %s %s clock_to_output_max %.3f clock_to_output_min %.3f" $::env(VD_VIEW) \
      $corner $port $clock [expr {$period - $setup}] $hold]
  }
}
