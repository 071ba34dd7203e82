# Hand-off views of the routed slice, one corner a session

# Read the final database at one corner
# Each corner is written in a session of its own: with several corners loaded, a fast view
# would get the slow corner's clock-to-output and hide hold misses at the top.
foreach name {VD_FINAL VD_KIT VD_CORNER VD_SDC VD_SPEF VD_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
set corner $::env(VD_CORNER)
set cell_lib [dict get {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set sram_lib [expr {$corner eq "ff_n40C_1v95" ? "fast" : "slow"}]
read_db $::env(VD_FINAL)
read_liberty $::env(VD_KIT)/lib/$cell_lib
read_liberty $::env(VD_KIT)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_$sram_lib.lib
read_sdc $::env(VD_SDC)
read_spef $::env(VD_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
# The model counts from the clock ports, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VD_VIEWS)
write_timing_model -library_name vd_slice_$corner $::env(VD_VIEWS)/vd_slice_$corner.lib
puts "write_views: wrote $::env(VD_VIEWS)/vd_slice_$corner.lib"

# Write the abstract once, with the typical corner
if {$corner eq "tt_025C_1v80"} {
  write_abstract_lef -bloat_occupied_layers $::env(VD_VIEWS)/vd_slice.lef
  puts "write_views: wrote $::env(VD_VIEWS)/vd_slice.lef"
}
