# Placed netlist for the equivalence check

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST_OUT)
