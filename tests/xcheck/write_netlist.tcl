# Netlist of a database

read_db $::env(VD_NETLIST_ODB)
write_verilog $::env(VD_NETLIST_OUT)
puts "write_netlist: wrote $::env(VD_NETLIST_OUT)"
