# The first scan input in the netlist is tied low, so the rest of its chain
# shifts a constant.
0,/\.SI([^)]*)/s//.SI(1'b0)/
