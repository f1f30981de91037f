# The placed netlist for the equivalence check, without tap cells. The
# environment gives NETLIST_ODB and NETLIST_OUT.
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
