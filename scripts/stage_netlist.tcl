read_db $::env(STAGE_ODB)
write_verilog $::env(STAGE_NETLIST)
