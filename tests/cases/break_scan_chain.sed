# ties the scan input of the first scan flop in a netlist low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
