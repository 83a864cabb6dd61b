# Netlist of the placed design

source flow/open.tcl
write_verilog $::env(NETLIST_OUTPUT)
