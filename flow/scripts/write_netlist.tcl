# Layout as a netlist
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
