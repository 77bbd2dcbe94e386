# the simulator behind the own four-state checks (scan shift and reset)
SIM_FOUR_STATE ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/sim_four_state.sh
