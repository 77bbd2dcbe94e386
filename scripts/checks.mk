# the project's own checks of the targets that sign-off does not measure
# use: make -f scripts/checks.mk checks check-bad-inputs

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
export FLOW_HOME ?= /opt/orfs/flow
CHECK_ASAP7 = $(FLOW_HOME)/platforms/asap7

# layouts and netlists of the flow
CHECK_RESULTS ?= $(CHECKS_ROOT)/build/flow/orfs/results/asap7/vru/base
CHECK_PLACED_DEF ?= $(CHECK_RESULTS)/3_place.def
CHECK_ROUTED_DEF ?= $(CHECK_RESULTS)/6_final.def
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF_SLOW ?= $(CHECK_RESULTS)/6_final.spef
CHECK_SPEF_FAST ?= $(CHECK_SPEF_SLOW)
CHECK_SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
# the edit list of a metal change, whose spare flops no longer have their D input tied
CHECK_SPARES_USED ?=

# the flow's settings and written constraints; the clock tree check sets the functional mode itself
CHECK_SETTINGS ?= $(CHECKS_ROOT)/flow/config.mk
CHECK_PIN_ORDER ?= $(CHECKS_ROOT)/flow/pin_order.txt
CHECK_SCHEDULE ?= $(CHECKS_ROOT)/flow/skew_schedule.csv
CHECK_SDC ?= $(CHECK_RESULTS)/6_final.sdc
CHECK_CONSTRAINTS ?= $(CHECKS_ROOT)/constraints

# kit views, read in place
CHECK_LEFS ?= $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_ASAP7)/lef/fakeregfile_128x64.lef $(CHECK_ASAP7)/lef/fakeregfile_64x64.lef
check_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib)) \
  $(CHECK_ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(CHECK_ASAP7)/lib/NLDM/fakeregfile_64x64.lib

# the four-state simulator
-include $(CHECKS_ROOT)/tools/checks_sim.mk
export SIM_FOUR_STATE

CHECK_PYTHON ?= python3
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CHECK_STA ?= sta -no_init -no_splash -exit -threads 1
CHECK_FLOORPLAN = $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/check_floorplan.py
CHECK_EXPECT_FAIL = $(CHECKS_ROOT)/scripts/expect_fail.sh
CHECK_BAD = $(CHECKS_BUILD)/bad

# clock tree at one corner, in a session of its own: corner, Liberty corner, SPEF, schedule, log
check_clock_tree = LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,$(2))" DEF=$(CHECK_ROUTED_DEF) SDC=$(CHECK_SDC) \
  SPEF=$(3) SCHEDULE=$(4) CORNER=$(1) $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/clock_tree.tcl > $(5) 2>&1; \
  status=$$(( status | $$? )); grep -E '^(clock_tree|  ok|  MISS|  balanced|PASS|FAIL)' $(5)

.PHONY: checks check-floorplan check-floorplan-routed check-clock-tree check-hold-buffers check-vt-mix \
  check-scan-shift check-reset-x check-spares check-crossing-bounds check-e1-loop check-clock-slew check-bad-inputs

checks: check-floorplan-routed check-clock-tree check-hold-buffers check-vt-mix check-scan-shift check-reset-x \
  check-spares check-crossing-bounds check-e1-loop check-clock-slew

check-floorplan:
	$(CHECK_FLOORPLAN) --def $(CHECK_PLACED_DEF) --settings $(CHECK_SETTINGS) --pin-order $(CHECK_PIN_ORDER) --stage placed

check-floorplan-routed:
	$(CHECK_FLOORPLAN) --def $(CHECK_ROUTED_DEF) --settings $(CHECK_SETTINGS) --pin-order $(CHECK_PIN_ORDER) --stage routed

check-clock-tree:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	$(call check_clock_tree,slow,SS,$(CHECK_SPEF_SLOW),$(CHECK_SCHEDULE),$(CHECKS_BUILD)/clock_tree_slow.log); \
	$(call check_clock_tree,fast,FF,$(CHECK_SPEF_FAST),$(CHECK_SCHEDULE),$(CHECKS_BUILD)/clock_tree_fast.log); \
	exit $$status

check-hold-buffers:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/hold_buffers.py --def $(CHECK_ROUTED_DEF)

check-vt-mix:
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/vt_mix.py --def $(CHECK_ROUTED_DEF)

# spare and revision cells as synthesized and fixed, tied open, in their own clock's chains, and a cluster
# near every register, 99% of them within 15 um and none beyond 20 um
CHECK_SPARE_LIMITS = --p99-limit-um 15 --limit-um 20

check-spares:
	@mkdir -p $(CHECKS_BUILD)
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/spare_report.py --def $(CHECK_ROUTED_DEF) --netlist $(CHECK_SYNTH_NETLIST) \
	  --report $(CHECKS_BUILD)/spare_cells.txt $(CHECK_SPARE_LIMITS) $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

# every maximum delay of both modes against the limit of its crossing, as the timer resolves the constraints
CROSSING_BOUNDS = $(CHECKS_BUILD)/crossing_bounds

check-crossing-bounds:
	@mkdir -p $(CROSSING_BOUNDS); \
	for mode in func shift; do \
	  BOUND_LIBS="$(call check_libs,SS)" BOUND_NETLIST=$(CHECK_NETLIST) BOUND_SDC=$(CHECK_CONSTRAINTS)/vru_$$mode.sdc \
	  BOUND_OUT=$(CROSSING_BOUNDS)/$$mode.sdc $(CHECK_STA) $(CHECKS_ROOT)/scripts/crossing_bounds.tcl \
	    > $(CROSSING_BOUNDS)/$$mode.log 2>&1 || { tail -3 $(CROSSING_BOUNDS)/$$mode.log; exit 1; }; \
	done; \
	$(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/crossing_bounds.py --sdc func=$(CROSSING_BOUNDS)/func.sdc \
	  --sdc shift=$(CROSSING_BOUNDS)/shift.sdc

# the E1 loop's setup slack at SS with sign-off's functional constraints, against the room for one spare stage
CHECK_E1_SDC ?= $(CHECK_CONSTRAINTS)/vru_func.sdc

check-e1-loop:
	@mkdir -p $(CHECKS_BUILD)
	LEFS="$(CHECK_LEFS)" LIBS="$(call check_libs,SS)" DEF=$(CHECK_ROUTED_DEF) SDC=$(CHECK_E1_SDC) SPEF=$(CHECK_SPEF_SLOW) \
	  $(CHECK_OPENROAD) $(CHECKS_ROOT)/scripts/e1_loop.tcl > $(CHECKS_BUILD)/e1_loop.log 2>&1; \
	status=$$?; grep -E '^(  ok|  MISS|PASS|FAIL)' $(CHECKS_BUILD)/e1_loop.log || tail -n 5 $(CHECKS_BUILD)/e1_loop.log; \
	exit $$status

# slew on every clock-path pin against the constraints' clock-path limit, in both modes at SS, TT and FF, on the
# parasitics that the whole sign-off run extracted for each corner (its electrical check does not apply that
# limit); a missing file or an unreadable run fails
CHECK_SLEW_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/vru/parasitics
CHECK_SLEW_LIMIT_SDC ?= $(CHECK_CONSTRAINTS)/vru.sdc
CLOCK_SLEW = $(CHECKS_BUILD)/clock_slew

# one mode at one corner, in the background: mode, corner
check_clock_slew = LIBS="$(call check_libs,$(2))" NETLIST=$(CHECK_NETLIST) SPEF=$(CHECK_SLEW_SPEF_DIR)/$(2).spef \
  SDC=$(CHECK_CONSTRAINTS)/vru_$(1).sdc LIMIT_SDC=$(CHECK_SLEW_LIMIT_SDC) MODE=$(1) CORNER=$(2) \
  $(CHECK_STA) $(CHECKS_ROOT)/scripts/clock_slew.tcl > $(CLOCK_SLEW)/$(1)_$(2).log 2>&1 &
CLOCK_SLEW_RUNS = func_SS func_TT func_FF shift_SS shift_TT shift_FF

check-clock-slew:
	@mkdir -p $(CLOCK_SLEW); rm -f $(CLOCK_SLEW)/*.log; status=0; \
	$(foreach run,$(CLOCK_SLEW_RUNS),$(call check_clock_slew,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))) \
	wait; \
	for run in $(CLOCK_SLEW_RUNS); do \
	  log=$(CLOCK_SLEW)/$$run.log; item="slew/$${run%_*}/$${run#*_}"; \
	  if grep -qx "PASS clock_slew $$item" $$log; then grep "^  ok" $$log; \
	  else status=1; grep -E "^(  MISS|FAIL)" $$log || tail -n 3 $$log; fi; \
	done; \
	exit $$status

check-scan-shift:
check-scan-shift:
	$(CHECKS_ROOT)/scripts/scan_shift.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/scan_shift

check-reset-x:
	$(CHECKS_ROOT)/scripts/reset_x.sh rtl $(CHECKS_BUILD)/reset_x_rtl
	$(CHECKS_ROOT)/scripts/reset_x.sh $(CHECK_NETLIST) $(CHECKS_BUILD)/reset_x_netlist

# every check on an input that it must refuse; passes only if each of them fails
CHECK_DAMAGES = pin-side:pin_sides macro-flip:macro_orientation keep-out:keep-outs scan-chain:scan_chains \
  utilization:utilization outline:outline

check-bad-inputs:
	@mkdir -p $(CHECK_BAD); status=0; \
	for case in $(CHECK_DAMAGES); do \
	  damage=$${case%%:*}; item=$$(echo $${case#*:} | tr _ ' '); \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/tests/cases/damage_def.py $$damage $(CHECK_PLACED_DEF) $(CHECK_BAD)/$$damage.def || { status=1; continue; }; \
	  settings="--settings $(CHECK_SETTINGS)"; \
	  if [ $$damage = outline ]; then settings="$$settings --settings $(CHECKS_ROOT)/tests/cases/outline_bad.mk"; fi; \
	  $(CHECK_EXPECT_FAIL) floorplan-$$damage $(CHECK_BAD)/floorplan_$$damage.log "MISS $$item" \
	    $(CHECK_FLOORPLAN) --def $(CHECK_BAD)/$$damage.def $$settings --pin-order $(CHECK_PIN_ORDER) --stage placed || status=1; \
	  rm -f $(CHECK_BAD)/$$damage.def; \
	done; \
	$(CHECK_EXPECT_FAIL) floorplan-layers $(CHECK_BAD)/floorplan_layers.log "MISS routing layers" \
	  $(CHECK_FLOORPLAN) --def $(CHECK_PLACED_DEF) --settings $(CHECK_SETTINGS) \
	  --settings $(CHECKS_ROOT)/tests/cases/routing_layers_bad.mk --stage placed || status=1; \
	$(CHECK_EXPECT_FAIL) hold-buffers $(CHECK_BAD)/hold_buffers.log "FAIL hold_buffers: [0-9]" \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/hold_buffers.py --def $(CHECKS_ROOT)/tests/cases/hold_buffers_bad.def || status=1; \
	$(CHECK_EXPECT_FAIL) hold-buffer-sram $(CHECK_BAD)/hold_buffer_sram.log "1 SRAM inputs behind a hold buffer" \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/hold_buffers.py --def $(CHECKS_ROOT)/tests/cases/hold_buffer_sram_bad.def || status=1; \
	$(CHECK_EXPECT_FAIL) vt-mix $(CHECK_BAD)/vt_mix.log "FAIL vt_mix: SLVT" \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/vt_mix.py --def $(CHECKS_ROOT)/tests/cases/vt_mix_bad.def || status=1; \
	$(CHECK_EXPECT_FAIL) clock-tree $(CHECK_BAD)/clock_tree.log "MISS schedule members" \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-clock-tree-bad || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/break_scan_chain.sed $(CHECK_NETLIST) > $(CHECK_BAD)/broken_chain.v || status=1; \
	$(CHECK_EXPECT_FAIL) scan-shift $(CHECK_BAD)/scan_shift.log "BROKEN" \
	  $(CHECKS_ROOT)/scripts/scan_shift.sh $(CHECK_BAD)/broken_chain.v $(CHECK_BAD)/scan_shift || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/close_sram_gates.sed $(CHECK_NETLIST) > $(CHECK_BAD)/closed_gates.v || status=1; \
	grep -q "SE(1'b0)" $(CHECK_BAD)/closed_gates.v || { echo "check-bad-inputs: no SRAM gate's test enable was tied low"; status=1; }; \
	$(CHECK_EXPECT_FAIL) scan-shift-gates $(CHECK_BAD)/scan_shift_gates.log "SCAN SRAM CLOCKS GATED" \
	  $(CHECKS_ROOT)/scripts/scan_shift.sh $(CHECK_BAD)/closed_gates.v $(CHECK_BAD)/scan_shift_gates || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/resize_spare.sed $(CHECK_ROUTED_DEF) > $(CHECK_BAD)/resized_spare.def || status=1; \
	$(CHECK_EXPECT_FAIL) spares $(CHECK_BAD)/spares.log "FAIL spare_report: 1 misses: spare cells" \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/spare_report.py --def $(CHECK_BAD)/resized_spare.def \
	  --netlist $(CHECK_RESULTS)/1_2_yosys.v --report $(CHECK_BAD)/spare_cells.txt || status=1; \
	rm -f $(CHECK_BAD)/resized_spare.def; \
	sed -f $(CHECKS_ROOT)/tests/cases/spares_far.sed $(CHECK_ROUTED_DEF) > $(CHECK_BAD)/spares_far.def || status=1; \
	$(CHECK_EXPECT_FAIL) spare-distance $(CHECK_BAD)/spare_distance.log "MISS spare distance: every register: 99%" \
	  $(CHECK_PYTHON) $(CHECKS_ROOT)/scripts/spare_report.py --def $(CHECK_BAD)/spares_far.def \
	  --netlist $(CHECK_RESULTS)/1_2_yosys.v --report $(CHECK_BAD)/spare_distance.txt $(CHECK_SPARE_LIMITS) || status=1; \
	rm -f $(CHECK_BAD)/spares_far.def; \
	$(CHECK_EXPECT_FAIL) reset-x $(CHECK_BAD)/reset_x.log "RESET X FAIL" \
	  $(CHECKS_ROOT)/scripts/reset_x.sh rtl $(CHECK_BAD)/reset_x +no_core_reset || status=1; \
	rm -rf $(CHECK_BAD)/constraints; cp -r $(CHECK_CONSTRAINTS) $(CHECK_BAD)/constraints || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/crossing_bound_bad.sed $(CHECK_CONSTRAINTS)/vru.sdc > $(CHECK_BAD)/constraints/vru.sdc || status=1; \
	$(CHECK_EXPECT_FAIL) crossing-bounds $(CHECK_BAD)/crossing_bounds.log "MISS func clk_core -> clk_lnk" \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-crossing-bounds \
	  CHECK_CONSTRAINTS=$(CHECK_BAD)/constraints CHECKS_BUILD=$(CHECK_BAD) || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/weak_clock_buffer.sed $(CHECK_NETLIST) > $(CHECK_BAD)/weak_clock_buffer.v || status=1; \
	grep -q "BUFx2_ASAP7_75t_L clkbuf_leaf_0_clk_lnk " $(CHECK_BAD)/weak_clock_buffer.v \
	  || { echo "check-bad-inputs: no clock buffer was made weak"; status=1; }; \
	mkdir -p $(CHECK_BAD)/flow_spef; for corner in SS TT FF; do ln -sf $(CHECK_SPEF_SLOW) $(CHECK_BAD)/flow_spef/$$corner.spef; done; \
	$(CHECK_EXPECT_FAIL) clock-slew $(CHECK_BAD)/clock_slew.log "MISS slew/func/SS: [0-9]* of [0-9]* clock pins over 60 ps" \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-clock-slew CHECK_NETLIST=$(CHECK_BAD)/weak_clock_buffer.v \
	  CHECK_SLEW_SPEF_DIR=$(CHECK_BAD)/flow_spef CHECKS_BUILD=$(CHECK_BAD) || status=1; \
	rm -f $(CHECK_BAD)/weak_clock_buffer.v; \
	rm -rf $(CHECK_BAD)/constraints_e1; cp -r $(CHECK_CONSTRAINTS) $(CHECK_BAD)/constraints_e1 || status=1; \
	sed -f $(CHECKS_ROOT)/tests/cases/e1_uncertainty_bad.sed $(CHECK_CONSTRAINTS)/vru_func.sdc > $(CHECK_BAD)/constraints_e1/vru_func.sdc || status=1; \
	$(CHECK_EXPECT_FAIL) e1-loop $(CHECK_BAD)/e1_loop.log "FAIL e1_loop: 2 of 2 below" \
	  $(MAKE) --no-print-directory -f $(CHECKS_ROOT)/scripts/checks.mk check-e1-loop \
	  CHECK_CONSTRAINTS=$(CHECK_BAD)/constraints_e1 CHECKS_BUILD=$(CHECK_BAD) || status=1; \
	exit $$status

.PHONY: check-clock-tree-bad
check-clock-tree-bad:
	@mkdir -p $(CHECK_BAD); status=0; \
	$(call check_clock_tree,slow,SS,$(CHECK_SPEF_SLOW),$(CHECKS_ROOT)/tests/cases/skew_schedule_bad.csv,$(CHECK_BAD)/clock_tree_slow.log); \
	exit $$status
