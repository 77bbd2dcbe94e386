# testbench runs under Verilator, as the sign-off command builds it, and under poppy in four states
# use: make -f tools/sim.mk sim-verilator | sim | sim-run RUN="+test=basic"

VRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(VRU_ROOT)/build/tb
SIM_THREADS ?= 4
PERIOD_NS ?= 0.709

VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3

# sources and runs come from design.json, so the sign-off command and these targets agree
DESIGN = $(VRU_ROOT)/design.json
design_list = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join($(1)))' $(DESIGN))
SIM_RTL = $(call design_list,d["files"])
SIM_TB = $(call design_list,d["bench"]["files"])
SIM_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v models/asap7_cells.v
SIM_TOP = vru_tb
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_TB)

VERILATOR_DIR = $(SIM_BUILD)/verilator
VERILATOR_BIN = $(VERILATOR_DIR)/$(SIM_TOP)
POPPY_DIR = $(SIM_BUILD)/poppy

.PHONY: sim sim-verilator sim-run sim-build-verilator FORCE
FORCE:

$(VERILATOR_BIN): $(addprefix $(VRU_ROOT)/,$(SIM_SOURCES)) $(DESIGN)
	mkdir -p $(VERILATOR_DIR)
	cd $(VRU_ROOT) && $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal \
	  -j $(SIM_THREADS) --top-module $(SIM_TOP) -Mdir $(VERILATOR_DIR) -o $(SIM_TOP) \
	  $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 || (grep -m 20 -A 3 %Error $(VERILATOR_DIR)/build.log; exit 1)

sim-build-verilator: $(VERILATOR_BIN)

# every run of design.json; a run passes only when its last line, before Verilator's own report, is BENCH PASS
sim-verilator: $(VERILATOR_BIN)
	@mkdir -p $(VERILATOR_DIR)/runs
	@cd $(VRU_ROOT) && $(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' | \
	{ failed=0; total_start=$$(date +%s.%N); \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(VERILATOR_DIR)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(VERILATOR_BIN) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-26s %s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  done; \
	  printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	  test $$failed -eq 0; }

sim-run: $(VERILATOR_BIN)
	cd $(VRU_ROOT) && $(VERILATOR_BIN) $(RUN) +period_ns=$(PERIOD_NS)

# four-state runs in poppy, with the same plusargs
$(POPPY_DIR)/files.f: $(DESIGN) FORCE
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(addprefix $(VRU_ROOT)/,$(SIM_SOURCES)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

sim: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/runs
	@cd $(VRU_ROOT) && $(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' | \
	{ failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); log=$(POPPY_DIR)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim -f $(POPPY_DIR)/files.f --top $(SIM_TOP) --seed 1 --threads $(SIM_THREADS) \
	      --build-threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(POPPY_DIR)/cache \
	      $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-26s %s %7.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  done; \
	  test $$failed -eq 0; }
