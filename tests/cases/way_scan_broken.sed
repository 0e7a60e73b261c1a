# Deliberate test bug: tie the first scan input of the netlist low, which cuts one chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
