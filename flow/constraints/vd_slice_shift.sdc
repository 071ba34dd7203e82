# Detector slice, mode shift
source /opt/signoff/sdc.tcl

# Clocks
# Both clocks run at the 25 MHz shift rate with the same waveform.
create_clock -name core_clk -period 40.0 -waveform {0.0 20.0} [get_ports core_clk]
create_clock -name reg_clk -period 40.0 -waveform {0.0 20.0} [get_ports reg_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# Add the 150 ps of port skew that integration allows between the two clocks to every
# crossing, since the chip brings them to the ports over separate paths.
set_clock_uncertainty -setup 0.55 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 0.55 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks reg_clk] -to [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock the survivor banks' idle read ports
# Port 1 of each bank is never read, so its inputs are tied off, clk1 included. This clock
# on the tied clk1 pins only keeps them from counting as unclocked register pins. It times
# no path, because every other input of the port is a constant and dout1 is unloaded.
create_clock -name bank_idle -period 40.0 [get_pins {u_survivor/u_bank*.u_sram/clk1}]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Limit every transition to 0.5 ns, the SRAM view's default. The flow reads a copy of
# that view without its 0.04 ns limit on addr0, addr1 and wmask0, which no cell meets.
set_max_transition 0.5 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its only view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Scan ports, a quarter of the shift period at the tester
set core_edge [at_mean_arrival core_clk]
set scan_budget [expr {40.0 / 4}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# West inputs and east outputs on core_clk
set_input_delay {*}$core_edge -max 5.3 [get_ports in_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports in_*]
set_output_delay {*}$core_edge -max 6.0 [get_ports out_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports out_*]

# Register port on reg_clk
set reg_edge [at_mean_arrival reg_clk]
set_input_delay {*}$reg_edge -max 13.3 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$reg_edge -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$reg_edge -max 13.3 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$reg_edge -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# Resets
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0.0 [get_ports reg_rst_n]

# Bound each reset pin to the first stage of its synchronizer. The pin is asynchronous
# to both clocks, so the bound of one core period stands in for a clocked budget.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# Drop the hold check on the reset pins, because the second stage of the synchronizer
# resolves a first stage that a changing pin has left metastable.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
