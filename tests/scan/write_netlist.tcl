# Netlist of a database for the scan shift simulation, without supply pins
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
