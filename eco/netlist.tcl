# Netlist of a routed database, for the comparison with the patched synthesis
read_db $::env(ARRAN_NETLIST_DB)
write_verilog $::env(ARRAN_NETLIST)
