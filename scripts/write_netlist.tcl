# Verilog netlist of a database, for the scan shift simulation's trial runs
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
