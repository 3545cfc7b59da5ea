read_db $::env(RESULTS)/$::env(STAGE).odb
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
