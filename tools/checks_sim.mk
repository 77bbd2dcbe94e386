# the simulator behind the own four-state checks (scan shift and reset); the path is fixed when this file
# is read, since later includes change the list of makefiles
ifndef SIM_FOUR_STATE
SIM_FOUR_STATE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/sim_four_state.sh
endif
