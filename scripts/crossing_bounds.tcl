# the constraints of one mode as the timer resolves them, for scripts/crossing_bounds.py

foreach lib $::env(BOUND_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUND_NETLIST)
link_design vru

read_sdc $::env(BOUND_SDC)
write_sdc -no_timestamp $::env(BOUND_OUT)
