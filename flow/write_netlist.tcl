# ============================================================================
# write_netlist.tcl
# Verilog netlist of a level's layout database
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
