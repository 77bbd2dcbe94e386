# ECO 1 on release 1.0's routed database: synthesis of the patched copy with gatesyn, the layout ECO with
# laypnr, the finish and GDS of the OpenROAD-flow-scripts stages as flow variant eco1, and eqcheck on the
# final netlist; included by the Makefile after tools/flow.mk and scripts/eco.mk
# use: make eco1-gds equiv-eco1

ECO1_SRC_DIR = $(VRU_ROOT)/build/eco1/src
ECO1_RTL = $(patsubst $(VRU_ROOT)/rtl/%,$(ECO1_SRC_DIR)/rtl/%,$(RTL))
ECO1_SYNTH = $(VRU_ROOT)/build/eco1/synth
ECO1_RESULTS = $(WORK_HOME)/results/asap7/vru/eco1
ECO1_LOGS = $(WORK_HOME)/logs/asap7/vru/eco1
ECO1_REPORTS = $(WORK_HOME)/reports/asap7/vru/eco1
ECO1_PLAN = $(ECO1_REPORTS)/eco1_plan.tcl
ECO1_FILL = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

.PHONY: eco1 eco1-synth eco1-cones eco1-layout eco1-finish eco1-gds equiv-eco1

# the patched copy, synthesized with the release's settings
ECO1_SYNTH_RUN = mkdir -p $(ECO1_SYNTH) && cd $(ECO1_SYNTH) && \
  FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=vru TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SOURCES='$(ECO1_RTL)' SYNTH_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc \
  SYNTH_NETLIST=$(ECO1_SYNTH)/1_2_yosys.v SYNTH_STAGES=$(ECO1_SYNTH)/1_2_stages \
  $(GATESYN) $(VRU_ROOT)/tools/synth.tcl > $(ECO1_SYNTH)/1_2_gatesyn.log 2>&1 || { tail -20 $(ECO1_SYNTH)/1_2_gatesyn.log; false; }

$(STAMPS)/eco1_synth.key: eco1-src
$(eval $(call stage,eco1_synth,,$(ECO1_RTL) $(VRU_ROOT)/tools/synth.tcl $(VRU_ROOT)/flow/dont_use.txt $(SDC),\
  $(ECO1_SYNTH)/1_2_yosys.v,TRACKER_DEPTH=$(TRACKER_DEPTH),$(ECO1_SYNTH_RUN)))
eco1-synth: eco1_synth

# registers whose next state changed, and their new cones
ECO1_CONES_RUN = mkdir -p $(ECO1_REPORTS) && python3 $(FLOW)/eco_cones.py --base $(RESULTS)/1_2_yosys.v \
  --new $(ECO1_SYNTH)/1_2_yosys.v --layout $(RESULTS)/6_final.v $(addprefix --lib ,$(SLOW_LIBS)) --work $(ECO1_REPORTS)/eco1_cones.smt2 \
  --plan $(ECO1_PLAN) > $(ECO1_REPORTS)/eco1_cones.txt; status=$$$$?; cat $(ECO1_REPORTS)/eco1_cones.txt; test $$$$status -eq 0

$(STAMPS)/eco1_cones.key: $(STAMPS)/finish.key
$(eval $(call stage,eco1_cones,eco1_synth,$(FLOW)/eco_cones.py $(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v,$(ECO1_PLAN),,$(ECO1_CONES_RUN)))
eco1-cones: eco1_cones

# the cones copied into release 1.0's final database, then the router's repair of what it left
ECO1_LAYOUT_RUN = mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) && rm -f $(ECO1_REPORTS)/5_route_drc.rpt && \
  ECO_INPUT=$(RESULTS)/6_final.odb ECO_PLAN=$(ECO1_PLAN) ECO_PREFIX=eco1_ ECO_OUTPUT=$(ECO1_RESULTS)/5_2_route_eco1.odb \
  ECO_REPORT=$(ECO1_REPORTS)/eco1_changes.txt ECO_DRC=$(ECO1_REPORTS)/5_2_eco1_drc.rpt ECO_FILL_CELLS='$(ECO1_FILL)' \
  ECO_LIB_FILES='$(SLOW_LIBS)' ECO_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc ECO_SPEF=$(ECO1_RESULTS)/5_2_eco1.spef \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS='$(FLOW_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 $(PNR) $(FLOW)/eco1.tcl > $(ECO1_LOGS)/5_2_eco1.log 2>&1 || { tail -5 $(ECO1_LOGS)/5_2_eco1.log; false; } && \
  grep FLW-0985 $(ECO1_LOGS)/5_2_eco1.log && \
  REPAIR_INPUT=$(ECO1_RESULTS)/5_2_route_eco1.odb REPAIR_OUTPUT=$(ECO1_RESULTS)/5_route.odb \
  REPAIR_REPORTS=$(ECO1_REPORTS)/5_2_eco1_drc.rpt REPAIR_REPORT=$(ECO1_REPORTS)/5_route_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) $(FLOW)/route_repair.tcl > $(ECO1_LOGS)/5_3_route_repair.log 2>&1 || { tail -5 $(ECO1_LOGS)/5_3_route_repair.log; false; } && \
  grep FLW-097 $(ECO1_LOGS)/5_3_route_repair.log && cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc

$(STAMPS)/eco1_layout.key: $(STAMPS)/finish.key
$(eval $(call stage,eco1_layout,eco1_cones,$(FLOW)/eco1.tcl $(FLOW)/route_repair.tcl $(FLOW)/fastroute.tcl $(RESULTS)/6_final.odb,\
  $(ECO1_RESULTS)/5_route.odb,,$(ECO1_LAYOUT_RUN)))
eco1-layout: eco1_layout

$(eval $(call stage,eco1_finish,eco1_layout,$(FLOW)/final_report_pre.tcl $(COMMON),$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def,,\
  $(ORFS) FLOW_VARIANT=eco1 do-finish))
eco1-finish: eco1_finish

$(eval $(call stage,eco1_gds,eco1_finish,$(COMMON),$(ECO1_RESULTS)/6_final.gds,,\
  $(ORFS) FLOW_VARIANT=eco1 do-gds))
eco1-gds: eco1_gds

eco1: eco1-gds

# the ECO's final netlist against the patched RTL, as the release's final netlist against its own
$(eval $(call equiv_job,eco1,eco1-finish,--remove-port scan_out,python3 $(FLOW)/strip_ports.py $(ECO1_RESULTS)/6_final.v in/net.v scan_out,\
  physical=$$$$(grep -owE '$(PHYSICAL)' in/net.v | sort -u | paste -sd ,); \
  if test -n "$$$$physical"; then echo "ignored_cells: [$$$$physical]"; fi;,$(ECO1_RTL),$(ECO1_SYNTH)/1_2_stages))
