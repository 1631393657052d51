# Netlist of a layout database

read_db $::env(LAYOUT_DB)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: wrote $::env(NETLIST_OUT)"
