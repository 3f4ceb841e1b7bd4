# =============================================================================
# write_netlist.tcl  layout database to Verilog netlist
# =============================================================================

read_db $::env(DB_IN)
write_verilog -remove_cells [split $::env(REMOVE_CELLS)] $::env(NETLIST_OUT)
