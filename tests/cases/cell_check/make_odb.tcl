# Cell-check test database
set netlist $::env(CASE_NETLIST)
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Link the netlist and write it out
read_verilog $netlist
link_design cell_check
write_db [file rootname $netlist].odb
puts "wrote [file rootname $netlist].odb"
