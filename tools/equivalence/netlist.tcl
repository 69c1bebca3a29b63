read_db $::env(LAYOUT)
write_verilog $::env(NETLIST)
