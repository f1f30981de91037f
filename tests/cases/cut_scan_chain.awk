# Ties the 1000th scan input of the netlist low, which cuts one chain.
/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'b0)") }
{ print }
