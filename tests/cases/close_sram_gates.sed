# ties the test enable of every SRAM clock gate in a netlist low, so that in shift the gates follow their enables
/ICGx8DC_ASAP7_75t_/,/;/s/\.SE([^)]*)/.SE(1'b0)/
