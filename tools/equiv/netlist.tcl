read_db $::env(PJC_EQUIV_LAYOUT)
write_verilog $::env(PJC_EQUIV_NETLIST)
