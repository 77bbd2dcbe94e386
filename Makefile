# Palmarosa-VRU: RTL to GDS, sign-off and hand-off views
# the tool-specific commands live in tools/, the own checks in scripts/checks.mk

.DEFAULT_GOAL := help
ROOT := $(abspath .)

include tools/flow.mk
include tools/sim.mk
include scripts/checks.mk

SIGNOFF_CONFIG = signoff/vru.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_CORES ?= 4
PLACED_DEF = $(RESULTS)/3_place.def
HANDOFF = $(ROOT)/build/handoff

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan ci-equiv signoff signoff-whole model handoff

help:
	@echo "make ci          the landing checks (bench and mutants, flow through detailed routing, early sign-off,"
	@echo "                 floorplan and scan targets, bad inputs of the own checks, equivalence)"
	@echo "make signoff     every stage from a clean checkout to GDS, the whole sign-off run and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration"
	@echo "make model       the ordering-protocol models (outside CI)"
	@echo "make sim-verilator | sim    the testbench runs"

# landing checks, each run even when an earlier one failed; the last line counts them
ci:
	@bash scripts/ci_steps.sh ci-function ci-flow ci-early ci-floorplan check-bad-inputs ci-equiv

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-flow: finish
	python3 scripts/flow_gate.py --def $(RESULTS)/6_final.def --sdc constraints/vru_flow.sdc \
	  --drc $(REPORTS)/5_route_drc.rpt --pending signoff/pending --out build/ci/flow_gate

ci-early: place
	$(SIGNOFF) --early $(PLACED_DEF) -j $(SIGNOFF_CORES)

ci-floorplan: place check-floorplan

ci-equiv: finish equiv-final

# a clean checkout to GDS, then the whole sign-off run and the own checks
signoff: gds signoff-whole checks

signoff-whole:
	$(SIGNOFF) -j $(SIGNOFF_CORES)

model:
	$(MAKE) -C formal
