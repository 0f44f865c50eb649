# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a placed database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
