# ---------------------------------------------------------------
# write_netlist.tcl  Netlist of a database for the scan simulation
# ---------------------------------------------------------------

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
