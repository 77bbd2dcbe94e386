# synthesis with gatesyn, layout with laypnr running the OpenROAD-flow-scripts stages, equivalence with eqcheck
# use: make -f tools/flow.mk synth floorplan place cts grt route eco finish gds

VRU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
VRU_BUILD ?= $(VRU_ROOT)/build/flow
THREADS ?= 8
# empty: the RTL's own default
TRACKER_DEPTH ?=

GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= $(shell command -v eqcheck)

WORK_HOME = $(VRU_BUILD)/orfs
RESULTS = $(WORK_HOME)/results/asap7/vru/base
LOGS = $(WORK_HOME)/logs/asap7/vru/base
REPORTS = $(WORK_HOME)/reports/asap7/vru/base
STAMPS = $(VRU_BUILD)/stamps
STAMP = python3 $(VRU_ROOT)/flow/stamp.py

RTL = $(VRU_ROOT)/rtl/vru_pkg.sv $(filter-out %/vru_pkg.sv,$(sort $(wildcard $(VRU_ROOT)/rtl/*.sv)))
FLOW_DONT_USE = $(shell cat $(VRU_ROOT)/flow/dont_use.txt)
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDFH*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(VRU_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
PNR = $(LAYPNR) -exit -no_init -threads $(THREADS)

# a DEF beside a stage's database, for OpenROAD pictures and sign-off
SAVE_DEF = ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(PNR) $(VRU_ROOT)/flow/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1

SDC = $(wildcard $(VRU_ROOT)/constraints/*.sdc)
# libraries for the stages run outside the stock scripts
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
FAST_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

COMMON = $(VRU_ROOT)/flow/config.mk $(VRU_ROOT)/flow/dont_use.txt $(SDC)
FLOW = $(VRU_ROOT)/flow

.PHONY: synth floorplan place cts grt route eco finish gds equiv equiv-synth equiv-final FORCE
FORCE:

# stage: name, stage before, input files, outputs, settings, recipe
define stage
$(STAMPS)/$(1).key: $(if $(2),$(STAMPS)/$(2).key) FORCE
	@stamp_args="$(if $(2),--after $(STAMPS)/$(2).key) --files $(3) --outputs $(4) --settings $(5)"; \
	if $(STAMP) check $$@ $$$$stamp_args; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  echo "$(1): running"; start=$$$$(date +%s); rm -f $$@; \
	  ( $(6) ) && $(STAMP) write $$@ $$$$stamp_args && echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
$(1): $(STAMPS)/$(1).key
endef

SYNTH_RUN = mkdir -p $(RESULTS) $(LOGS) $(REPORTS) && cd $(RESULTS) && \
  FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=vru TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SOURCES='$(RTL)' SYNTH_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc \
  SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v SYNTH_STAGES=$(RESULTS)/1_2_stages \
  $(GATESYN) $(VRU_ROOT)/tools/synth.tcl > $(LOGS)/1_2_gatesyn.log 2>&1 || { tail -20 $(LOGS)/1_2_gatesyn.log; false; } && \
  echo 'source $(VRU_ROOT)/constraints/vru_flow.sdc' > $(RESULTS)/1_2_yosys.sdc && \
  cd $(VRU_ROOT) && $(ORFS) do-1_synth && \
  python3 $(FLOW)/cell_count.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth_cells.txt

$(eval $(call stage,synth,,$(RTL) $(VRU_ROOT)/tools/synth.tcl $(VRU_ROOT)/flow/dont_use.txt $(SDC),$(RESULTS)/1_synth.odb,TRACKER_DEPTH=$(TRACKER_DEPTH),$(SYNTH_RUN)))

FLOORPLAN_FILES = $(addprefix $(FLOW)/,pins.tcl pin_order.txt scan_swap.tcl spare_keep.tcl spare_cells.tcl macros.tcl pdn.tcl fastroute.tcl)
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_FILES) $(COMMON),$(RESULTS)/2_floorplan.odb,,\
  $(ORFS) do-floorplan && $(call SAVE_DEF,2_floorplan)))

PLACE_FILES = $(addprefix $(FLOW)/,scan_stitch.tcl spares.tcl spare_regions.py spare_cells.tcl)
$(eval $(call stage,place,floorplan,$(PLACE_FILES) $(COMMON),$(RESULTS)/3_place.odb,,\
  $(ORFS) do-place && $(call SAVE_DEF,3_place)))

CTS_FILES = $(addprefix $(FLOW)/,cts_pre.tcl cts_post.tcl skew_schedule.csv)
$(eval $(call stage,cts,place,$(CTS_FILES) $(COMMON),$(RESULTS)/4_cts.odb,,\
  $(ORFS) do-cts && $(call SAVE_DEF,4_cts)))

$(eval $(call stage,grt,cts,$(FLOW)/fastroute.tcl $(COMMON),$(RESULTS)/5_1_grt.odb,,\
  $(ORFS) do-5_1_grt && $(call SAVE_DEF,5_1_grt)))

# the router's database is kept apart, so the ECO script always starts from it
$(eval $(call stage,route,grt,$(COMMON),$(RESULTS)/5_2_route_base.odb,,\
  $(ORFS) do-5_2_route && mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_base.odb))

ECO_RUN = ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_CORNER=$(3) ECO_CHECK=$(4) ECO_SPEF=$(RESULTS)/5_2_eco_$(4).spef \
  ECO_LIB_FILES='$(if $(filter fast,$(3)),$(FAST_LIBS),$(SLOW_LIBS))' REPORTS_DIR=$(REPORTS) \
  VRU_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' FLOW_DIR=$(FLOW) $(PNR) $(FLOW)/eco.tcl > $(LOGS)/5_2_eco_$(4).log 2>&1

# router violations are mended before the ECO rounds, since extraction refuses a layout with shorts, and
# again after them; 5_2_route_drc.rpt is the final state
ROUTE_REPORTS = $(REPORTS)/5_route_drc.rpt $(REPORTS)/5_2_route_clean_drc.rpt $(REPORTS)/5_2_eco_clock_drc.rpt \
  $(REPORTS)/5_2_eco_hold_drc.rpt $(REPORTS)/5_2_eco_setup_drc.rpt
REPAIR_RUN = REPAIR_INPUT=$(1) REPAIR_OUTPUT=$(2) REPAIR_REPORTS='$(3)' REPAIR_REPORT=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) $(FLOW)/route_repair.tcl > $(5) 2>&1 || { tail -5 $(5); false; }
REPAIR_BEFORE = $(call REPAIR_RUN,$(RESULTS)/5_2_route_base.odb,$(RESULTS)/5_2_route_clean.odb,$(REPORTS)/5_route_drc.rpt,$(REPORTS)/5_2_route_clean_drc.rpt,$(LOGS)/5_2_route_clean.log)
REPAIR_AFTER = $(call REPAIR_RUN,$(RESULTS)/5_2_route_eco.odb,$(RESULTS)/5_2_route.odb,$(ROUTE_REPORTS),$(REPORTS)/5_2_route_drc.rpt,$(LOGS)/5_2_route_repair.log)

$(eval $(call stage,eco,route,$(FLOW)/eco.tcl $(FLOW)/extract.tcl $(FLOW)/route_repair.tcl $(COMMON),$(RESULTS)/5_2_route.odb,,\
  rm -f $(REPORTS)/5_2_route_clean_drc.rpt $(REPORTS)/5_2_eco_*_drc.rpt \
    $(REPORTS)/5_2_route_drc.rpt && \
  $(REPAIR_BEFORE) && grep FLW-097 $(LOGS)/5_2_route_clean.log && \
  $(call ECO_RUN,$(RESULTS)/5_2_route_clean.odb,$(RESULTS)/5_2_route_clock.odb,slow,clock) && \
  $(call ECO_RUN,$(RESULTS)/5_2_route_clock.odb,$(RESULTS)/5_2_route_hold.odb,fast,hold) && \
  $(call ECO_RUN,$(RESULTS)/5_2_route_hold.odb,$(RESULTS)/5_2_route_eco.odb,slow,setup) && \
  $(REPAIR_AFTER) && grep FLW-097 $(LOGS)/5_2_route_repair.log && $(call SAVE_DEF,5_2_route)))

$(eval $(call stage,finish,eco,$(FLOW)/final_report_pre.tcl $(COMMON),$(RESULTS)/6_final.odb $(RESULTS)/6_final.def,,\
  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish))

# KLayout dates the library and every structure at the time of writing; the dates are set to zero, so
# that one layout gives one GDS byte for byte
$(eval $(call stage,gds,finish,$(FLOW)/gds_dates.py $(COMMON),$(RESULTS)/6_final.gds,,\
  $(ORFS) do-gds && python3 $(FLOW)/gds_dates.py $(RESULTS)/6_final.gds))

# each step's version as the first line of a build's logs gives it, for the base-layer digest: logs folder
tool_versions = --version 'synthesis=$(shell sed -n '1s/^generated-by: gatesyn //p' $(1)/1_2_gatesyn.log 2>/dev/null)' \
  --version 'layout=$(shell head -qn1 $(1)/1_synth.log $(1)/[2-6]_[0-9]_*.log 2>/dev/null | \
    sed -n 's/^generated-by: laypnr //p' | sort -u | paste -sd ';')'

# reports on a saved stage: make -f tools/flow.mk timing picture STAGE=3_place MODE=func CORNER=slow
STAGE ?= 3_place
MODE ?= func
CORNER ?= slow
PICTURE ?= $(REPORTS)/$(STAGE).jpg
PROPAGATED = $(if $(filter 4_% 5_% 6_%,$(STAGE)),1,0)
PARASITICS ?= $(if $(filter 5_2% 6_%,$(STAGE)),extracted,$(if $(filter 5_1%,$(STAGE)),global_routing,placement))

.PHONY: timing clocks gates e1 spare-timing spare-picture picture
clocks:
	TIMING_DB=$(RESULTS)/$(STAGE).odb TIMING_SDC=$(VRU_ROOT)/constraints/vru_$(MODE).sdc \
	TIMING_LIB_FILES='$(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))' PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_PARASITICS=$(PARASITICS) VRU_SKEW_SCHEDULE=$(FLOW)/skew_schedule.csv CLOCK_REPORT=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_clocks.txt \
	$(PNR) $(FLOW)/report_clocks.tcl > $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_clocks.log 2>&1 || { tail -20 $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_clocks.log; false; }
	cat $(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_clocks.txt

# the spare flops' scan and functional paths at one mode and corner
spare-timing:
	TIMING_DB=$(RESULTS)/$(STAGE).odb TIMING_SDC=$(VRU_ROOT)/constraints/vru_$(MODE).sdc \
	TIMING_LIB_FILES='$(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))' PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_PARASITICS=$(PARASITICS) SPARE_TIMING_REPORT=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_spare_timing.txt \
	$(PNR) $(FLOW)/report_spare_timing.tcl > $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_spare_timing.log 2>&1 || { tail -20 $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_spare_timing.log; false; }
	tail -3 $(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_spare_timing.txt

# the spare clusters highlighted on a saved stage
spare-picture:
	test -f $(RESULTS)/$(STAGE).def || $(call SAVE_DEF,$(STAGE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/$(STAGE).def \
	PICTURE_FILE=$(REPORTS)/$(STAGE)_spares.png openroad -exit -no_init $(FLOW)/spare_picture.tcl > $(LOGS)/$(STAGE)_spare_picture.log 2>&1
	@echo $(REPORTS)/$(STAGE)_spares.png

# the E1 loop's worst paths from registers and from the queue SRAMs
e1:
	TIMING_DB=$(RESULTS)/$(STAGE).odb TIMING_SDC=$(VRU_ROOT)/constraints/vru_$(MODE).sdc \
	TIMING_LIB_FILES='$(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))' PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_PARASITICS=$(PARASITICS) TIMING_PROPAGATED=$(PROPAGATED) E1_REPORT=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_e1.txt \
	$(PNR) $(FLOW)/report_e1.tcl > $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_e1.log 2>&1 || { tail -20 $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_e1.log; false; }
	cat $(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_e1.txt

# register-bank gates: the flops behind each and its enable's setup and hold slack
gates:
	TIMING_DB=$(RESULTS)/$(STAGE).odb TIMING_SDC=$(VRU_ROOT)/constraints/vru_$(MODE).sdc \
	TIMING_LIB_FILES='$(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))' PLATFORM_DIR=$(PLATFORM_DIR) \
	TIMING_PARASITICS=$(PARASITICS) TIMING_PROPAGATED=$(PROPAGATED) GATE_REPORT=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_gates.txt \
	$(PNR) $(FLOW)/report_gates.tcl > $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_gates.log 2>&1 || { tail -20 $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_gates.log; false; }
	tail -1 $(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_gates.txt

timing:
	TIMING_DB=$(RESULTS)/$(STAGE).odb TIMING_SDC=$(VRU_ROOT)/constraints/vru_$(MODE).sdc \
	TIMING_REPORT=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_timing.txt TIMING_PATHS=$(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_paths.txt \
	TIMING_LIB_FILES='$(if $(filter fast,$(CORNER)),$(FAST_LIBS),$(SLOW_LIBS))' \
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_PARASITICS=$(PARASITICS) TIMING_PROPAGATED=$(PROPAGATED) \
	$(PNR) $(FLOW)/report_timing.tcl > $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_timing.log 2>&1 || { tail -20 $(LOGS)/$(STAGE)_$(MODE)_$(CORNER)_timing.log; false; }
	cat $(REPORTS)/$(STAGE)_$(MODE)_$(CORNER)_timing.txt

picture:
	test -f $(RESULTS)/$(STAGE).def || $(call SAVE_DEF,$(STAGE))
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/$(STAGE).def \
	PICTURE_FILE=$(PICTURE) openroad -exit -no_init $(FLOW)/picture.tcl > $(LOGS)/$(STAGE)_picture.log 2>&1
	@echo $(PICTURE)

# equivalence of the synthesized and the final netlist with the RTL, after the stage that wrote the
# netlist is brought up to date, so that netlist, hints and reference come from one synthesis run; the
# checker refuses paths through links and inputs in its own folder, so each job runs in its real folder
# with the inputs one below it
EQUIV = $(VRU_BUILD)/equiv
EQUIV_BUDGET ?= 900
comma = ,

# The reference holds x, so the job takes golden_x: dont_care as the reference's help asks. An x of a
# new kind would then pass unseen, so the job stops when the findings name any other.
EQUIV_OPEN = x Const in vru|x Index in vru

# No reset is named: with two clocks the checker counts no reset ticks, and mode replace proves the
# netlist from any power-up without one.
define equiv_job
equiv-$(1): $(2)
	rm -rf $(EQUIV)/$(1) && mkdir -p $(EQUIV)/$(1)/in
	cd $(EQUIV)/$(1) && cd "$$$$(pwd -P)" && start=$$$$(date +%s) && \
	$(GATESYN) ref --top vru $(addprefix --lib ,$(SLOW_LIBS)) $(if $(TRACKER_DEPTH),-G TRACKER_DEPTH=$(TRACKER_DEPTH)) \
	  $(3) -o in/ref.v --findings in/ref.findings $(if $(6),$(6),$(RTL)) > ref.log 2>&1 && \
	open=$$$$(grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' in/ref.findings | sort | paste -sd '|') && \
	{ test "$$$$open" = "$(EQUIV_OPEN)" || { echo "equiv-$(1): open values of the reference changed: $$$$open"; false; }; } && \
	$(4) && cp -r $(if $(7),$(7),$(RESULTS)/1_2_stages) in/st && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vru'"; \
	  echo "verilog_design2_top: 'vru'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_lnk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/st']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "budget_rss_gb: 8"; \
	  $(5) \
	} > job.yaml && \
	{ $(EQCHECK) --config job.yaml > equiv.log 2>&1; status=$$$$?; \
	  grep -F 'Verdict:' equiv.log || tail -5 equiv.log; \
	  echo "equiv-$(1): exit $$$$status in $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status; }
endef

$(eval $(call equiv_job,synth,synth,,cp $(RESULTS)/1_2_yosys.v in/net.v,))

# scan is compared in the functional mode, with the chains' outputs taken off both designs; tap and
# decap cells are dropped where the netlist holds them
PHYSICAL = TAPCELL_ASAP7_75t_[A-Z]+|DECAPx[0-9]+_ASAP7_75t_[A-Z]+
$(eval $(call equiv_job,final,finish,--remove-port scan_out,python3 $(FLOW)/strip_ports.py $(RESULTS)/6_final.v in/net.v scan_out,\
  physical=$$$$(grep -owE '$(PHYSICAL)' in/net.v | sort -u | paste -sd ,); \
  if test -n "$$$$physical"; then echo "ignored_cells: [$$$$physical]"; fi;))

# a final netlist built elsewhere, such as an earlier release's, against this RTL, with the hints of the
# synthesis run that made it: make equiv-release RELEASE_NETLIST=... RELEASE_STAGES=...
$(eval $(call equiv_job,release,,--remove-port scan_out,test -f "$(RELEASE_NETLIST)" && test -d "$(RELEASE_STAGES)" && \
  python3 $(FLOW)/strip_ports.py $(RELEASE_NETLIST) in/net.v scan_out,\
  physical=$$$$(grep -owE '$(PHYSICAL)' in/net.v | sort -u | paste -sd ,); \
  if test -n "$$$$physical"; then echo "ignored_cells: [$$$$physical]"; fi;,,$(RELEASE_STAGES)))

equiv: equiv-synth equiv-final
