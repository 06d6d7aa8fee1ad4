# ----------------------------------------------------------------------------
# write_netlist.tcl: netlist of a stage's database
# ----------------------------------------------------------------------------

read_db $env(NETLIST_ODB)
write_verilog $env(NETLIST_FILE)
