# Palmarosa-VRU: RTL to GDS, sign-off and hand-off views
# the tool-specific commands live in tools/, the own checks in scripts/checks.mk

.DEFAULT_GOAL := help
ROOT := $(abspath .)

include tools/flow.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/eco.mk
include tools/eco.mk

SIGNOFF_CONFIG = signoff/vru.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG)
PLACED_DEF = $(RESULTS)/3_place.def

.PHONY: help cases ci gate-bad-input ci-function ci-place ci-flow ci-early ci-floorplan ci-equiv ci-finish signoff signoff-whole model handoff

help:
	@echo "make ci          the landing checks (bench, mutants and coverage, flow through detailed routing, early"
	@echo "                 sign-off, floorplan and scan targets, crossing bounds, E1 loop margin, bad inputs of"
	@echo "                 the own checks,"
	@echo "                 equivalence of the final netlist)"
	@echo "make signoff     every stage from a clean checkout to GDS, the whole sign-off run and the own checks"
	@echo "make handoff     GDS, LEF, Liberty, netlist, SPEF and SDC for chip integration, and their checks"
	@echo "make handoff-bad-input   the hand-off checks on damaged views (after make handoff)"
	@echo "make model       the ordering-protocol models (outside CI)"
	@echo "make cases       the testbench's generated cases, written again by the reference model"
	@echo "make sim-verilator | sim    the testbench runs"

# landing checks, each run even when an earlier one failed; the last line counts them
# cores: the flow takes THREADS (8), the function checks 4 and the early run 2 beside it
ci:
	@bash scripts/ci_steps.sh

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function

ci-finish: finish

ci-place: place

ci-flow: finish
	python3 scripts/flow_gate.py --def $(RESULTS)/6_final.def --sdc func=constraints/vru_func.sdc --sdc shift=constraints/vru_shift.sdc \
	  --drc $(REPORTS)/5_2_route_drc.rpt --pending signoff/pending --out build/ci/flow_gate

# the gate is seen to fail on a copy of the routed design with one net's wiring taken out
gate-bad-input: finish
	mkdir -p build/ci/gate_bad
	python3 tests/cases/unroute_net.py $(RESULTS)/6_final.def build/ci/gate_bad/unrouted.def
	scripts/expect_fail.sh gate-unrouted build/ci/gate_bad/gate.log "FAIL  flow_unrouted_nets" \
	  python3 scripts/flow_gate.py --def build/ci/gate_bad/unrouted.def --sdc func=constraints/vru_func.sdc \
	  --drc $(REPORTS)/5_2_route_drc.rpt --pending signoff/pending --out build/ci/gate_bad --skip-timing
	rm -f build/ci/gate_bad/unrouted.def

ci-early: place
	$(SIGNOFF) --early $(PLACED_DEF) -j 2 --out build/signoff/ci_early

ci-floorplan: place check-floorplan

# the equivalence checker proves the final netlist, scan chains stitched, equal to the RTL
ci-equiv: equiv-final

# a clean checkout to GDS and the proof of the final netlist, then the whole sign-off run and the own checks;
# every part runs even when one before it failed
signoff:
	@bash scripts/signoff_steps.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_ARGS ?=
SIGNOFF_WHOLE_CORES ?= 8
signoff-whole:
	$(SIGNOFF) -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_ARGS)

model:
	$(MAKE) -C formal

# the testbench's generated cases, written again by the reference model's generator
cases:
	python3 model/gen_cases.py --out tests/cases
