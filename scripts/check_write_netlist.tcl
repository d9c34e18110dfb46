# Calabar-ORS stitched netlist for simulation

source [file dirname [info script]]/check_common.tcl

set check netlist
set netlist $::env(CHECK_NETLIST)
file delete $netlist

# write the netlist with scan stitched
read_input $check
write_verilog $netlist
puts "$check: wrote $netlist"
