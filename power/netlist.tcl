# Logical netlist of a database, for the workload simulation
read_db $::env(ODB)
write_verilog $::env(NETLIST)
