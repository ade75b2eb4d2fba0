# Netlist of a placed database, scan chains included
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
