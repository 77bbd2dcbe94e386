# ECO stages on a released layout: gatesyn on the patched copy, laypnr for the layout ECO and for the finish
# and GDS of the OpenROAD-flow-scripts stages as a flow variant named after the ECO, eqcheck on its final
# netlist; included by the Makefile after tools/flow.mk and scripts/eco.mk
# use, once an ECO NAME is declared below and in scripts/eco.mk: make NAME-gds equiv-NAME

eco_rtl = $(patsubst $(VRU_ROOT)/rtl/%,$(VRU_ROOT)/build/$(1)/src/rtl/%,$(RTL))
eco_synth = $(VRU_ROOT)/build/$(1)/synth
eco_results = $(WORK_HOME)/results/asap7/vru/$(1)
eco_logs = $(WORK_HOME)/logs/asap7/vru/$(1)
eco_reports = $(WORK_HOME)/reports/asap7/vru/$(1)
eco_plan = $(WORK_HOME)/reports/asap7/vru/$(1)/$(1)_plan.tcl
ECO_FILL = $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

# the patched copy, synthesized with the release's settings: name
eco_synth_run = mkdir -p $(call eco_synth,$(1)) && cd $(call eco_synth,$(1)) && \
  FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=vru TRACKER_DEPTH=$(TRACKER_DEPTH) SYNTH_THREADS=$(THREADS) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SOURCES='$(call eco_rtl,$(1))' SYNTH_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc \
  SYNTH_NETLIST=$(call eco_synth,$(1))/1_2_yosys.v SYNTH_STAGES=$(call eco_synth,$(1))/1_2_stages \
  $(GATESYN) $(VRU_ROOT)/tools/synth.tcl > $(call eco_synth,$(1))/1_2_gatesyn.log 2>&1 || \
  { tail -20 $(call eco_synth,$(1))/1_2_gatesyn.log; false; }

# registers whose next state changed, and their new cones: name, start's synthesized netlist, start's final netlist
eco_cones_run = mkdir -p $(call eco_reports,$(1)) && python3 $(FLOW)/eco_cones.py --base $(2) \
  --new $(call eco_synth,$(1))/1_2_yosys.v --layout $(3) $(addprefix --lib ,$(SLOW_LIBS)) --prefix $(1)_ \
  --work $(call eco_reports,$(1))/$(1)_cones.smt2 --plan $(call eco_plan,$(1)) > $(call eco_reports,$(1))/$(1)_cones.txt; \
  status=$$$$?; cat $(call eco_reports,$(1))/$(1)_cones.txt; test $$$$status -eq 0

# the cones copied into the start's final database, then the router's repair of what it left: name, start's results
eco_layout_run = mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1)) $(call eco_reports,$(1)) && \
  rm -f $(call eco_reports,$(1))/5_route_drc.rpt && \
  ECO_INPUT=$(2)/6_final.odb ECO_PLAN=$(call eco_plan,$(1)) ECO_PREFIX=$(1)_ \
  ECO_OUTPUT=$(call eco_results,$(1))/5_2_route_$(1).odb ECO_REPORT=$(call eco_reports,$(1))/$(1)_changes.txt \
  ECO_DRC=$(call eco_reports,$(1))/5_2_$(1)_drc.rpt ECO_FILL_CELLS='$(ECO_FILL)' \
  ECO_LIB_FILES='$(SLOW_LIBS)' ECO_SDC=$(VRU_ROOT)/constraints/vru_flow.sdc ECO_SPEF=$(call eco_results,$(1))/5_2_$(1).spef \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules DONT_USE_CELLS='$(FLOW_DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 $(PNR) $(FLOW)/functional_eco.tcl \
  > $(call eco_logs,$(1))/5_2_$(1).log 2>&1 || { tail -5 $(call eco_logs,$(1))/5_2_$(1).log; false; } && \
  grep FLW-0985 $(call eco_logs,$(1))/5_2_$(1).log && \
  REPAIR_INPUT=$(call eco_results,$(1))/5_2_route_$(1).odb REPAIR_OUTPUT=$(call eco_results,$(1))/5_route.odb \
  REPAIR_REPORTS=$(call eco_reports,$(1))/5_2_$(1)_drc.rpt REPAIR_REPORT=$(call eco_reports,$(1))/5_route_drc.rpt \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(FLOW)/route_repair.tcl > $(call eco_logs,$(1))/5_3_route_repair.log 2>&1 || \
  { tail -5 $(call eco_logs,$(1))/5_3_route_repair.log; false; } && \
  grep FLW-097 $(call eco_logs,$(1))/5_3_route_repair.log && cp $(2)/5_route.sdc $(call eco_results,$(1))/5_route.sdc

ECO_LAYOUT_FILES = $(addprefix $(FLOW)/,functional_eco.tcl extract.tcl route_repair.tcl fastroute.tcl)

# the final netlist against the patched RTL, as the release's final netlist against its own: name
eco_equiv = $(call equiv_job,$(1),$(1)-finish,--remove-port scan_out,\
  python3 $(FLOW)/strip_ports.py $(call eco_results,$(1))/6_final.v in/net.v scan_out,\
  physical=$$$$(grep -owE '$(PHYSICAL)' in/net.v | sort -u | paste -sd ,); \
  if test -n "$$$$physical"; then echo "ignored_cells: [$$$$physical]"; fi;,$(call eco_rtl,$(1)),$(call eco_synth,$(1))/1_2_stages)

# stages of one ECO: name, stage that wrote the start's synthesized netlist, stage that wrote the start's final
# database, start's synthesized netlist, start's results, digest of the start's base layers
define eco_stages
.PHONY: $(1) $(1)-base $(1)-synth $(1)-cones $(1)-layout $(1)-finish $(1)-gds equiv-$(1)

# The start is rebuilt from the commit and held to the digest before the patched copy is even written,
# because the metal masks of the ECO are drawn for the cells on the wafer, not for those of the rebuild.
$(1)-base: $(STAMPS)/$(3).key
	$$(call base_digest_check,$(5)/6_final.def,$(6),$(subst /results/,/logs/,$(5)))
$(1)-src: $(1)-base

$(STAMPS)/$(1)_synth.key: $(1)-src
$$(eval $$(call stage,$(1)_synth,,$(call eco_rtl,$(1)) $(VRU_ROOT)/tools/synth.tcl $(VRU_ROOT)/flow/dont_use.txt $(SDC),\
  $(call eco_synth,$(1))/1_2_yosys.v,TRACKER_DEPTH=$(TRACKER_DEPTH),$$(call eco_synth_run,$(1))))
$(1)-synth: $(1)_synth

$(STAMPS)/$(1)_cones.key: $(if $(2),$(STAMPS)/$(2).key) $(STAMPS)/$(3).key
$$(eval $$(call stage,$(1)_cones,$(1)_synth,$(FLOW)/eco_cones.py $(4) $(5)/6_final.v,$(call eco_plan,$(1)),,\
  $$(call eco_cones_run,$(1),$(4),$(5)/6_final.v)))
$(1)-cones: $(1)_cones

$(STAMPS)/$(1)_layout.key: $(STAMPS)/$(3).key
$$(eval $$(call stage,$(1)_layout,$(1)_cones,$(ECO_LAYOUT_FILES) $(5)/6_final.odb,$(call eco_results,$(1))/5_route.odb,,\
  $$(call eco_layout_run,$(1),$(5))))
$(1)-layout: $(1)_layout

$$(eval $$(call stage,$(1)_finish,$(1)_layout,$(FLOW)/final_report_pre.tcl $(COMMON),\
  $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/6_final.def,,$(ORFS) FLOW_VARIANT=$(1) do-finish))
$(1)-finish: $(1)_finish

$$(eval $$(call stage,$(1)_gds,$(1)_finish,$(FLOW)/gds_dates.py $(COMMON),$(call eco_results,$(1))/6_final.gds,,\
  $(ORFS) FLOW_VARIANT=$(1) do-gds && python3 $(FLOW)/gds_dates.py $(call eco_results,$(1))/6_final.gds))
$(1)-gds: $(1)_gds

$(1): $(1)-gds

$$(eval $$(call eco_equiv,$(1)))
endef

# An ECO on the head's routed layout is declared as
#   $(eval $(call eco_stages,NAME,synth,finish,$(RESULTS)/1_2_yosys.v,$(RESULTS),$(BASE_DIGEST)))
# and one on another ECO's layout names that ECO's synthesis, finish stage, netlist, results and the digest
# of that ECO's layout instead.

# A metal-only ECO: the start's final layout rewired by an edit list on its spare cells, the touched nets
# alone routed by laypnr in a scratch session and spliced back into the start's wiring, then the finish
# and GDS stages as a flow variant. Declared as
#   $(eval $(call metal_eco_stages,NAME,finish,$(RESULTS),$(BASE_DIGEST),eco/NAME/metal.csv))
metal_layout_run = mkdir -p $(call eco_results,$(1)) $(call eco_logs,$(1)) $(call eco_reports,$(1)) && \
  ECO_LEFS='$(CHECK_LEFS)' ECO_INPUT=$(2)/6_final.def ECO_EDITS=$(3) ECO_PREFIX=$(1)_ \
  ECO_REPORT=$(call eco_reports,$(1))/$(1)_changes.txt ECO_EDITED=$(call eco_results,$(1))/5_1_edited.def \
  ECO_SCRATCH=$(call eco_results,$(1))/5_2_scratch.def ECO_DRC=$(call eco_reports,$(1))/5_route_drc.rpt \
  FLOW_DIR=$(FLOW) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 \
  $(PNR) $(FLOW)/metal_eco.tcl > $(call eco_logs,$(1))/5_2_$(1).log 2>&1 || \
  { tail -5 $(call eco_logs,$(1))/5_2_$(1).log; false; } && grep FLW-0997 $(call eco_logs,$(1))/5_2_$(1).log && \
  python3 $(FLOW)/splice_wires.py --start $(2)/6_final.def --edited $(call eco_results,$(1))/5_1_edited.def \
  --scratch $(call eco_results,$(1))/5_2_scratch.def --changes $(call eco_reports,$(1))/$(1)_changes.txt \
  --out $(call eco_results,$(1))/5_3_spliced.def && \
  ECO_LEFS='$(CHECK_LEFS)' ECO_SPLICED=$(call eco_results,$(1))/5_3_spliced.def ECO_OUTPUT=$(call eco_results,$(1))/5_route.odb \
  $(PNR) $(FLOW)/metal_eco_db.tcl > $(call eco_logs,$(1))/5_3_$(1)_db.log 2>&1 || \
  { tail -5 $(call eco_logs,$(1))/5_3_$(1)_db.log; false; } && cp $(2)/5_route.sdc $(call eco_results,$(1))/5_route.sdc

METAL_LAYOUT_FILES = $(addprefix $(FLOW)/,metal_eco.tcl metal_eco_db.tcl splice_wires.py fastroute.tcl)

# stages of one metal-only ECO: name, stage that wrote the start's final layout, start's results, digest of
# the start's base layers, edit list
define metal_eco_stages
.PHONY: $(1) $(1)-base $(1)-synth $(1)-layout $(1)-finish $(1)-gds equiv-$(1)

# The start is held to the digest before anything else runs, because the masks are drawn for the cells
# on the wafer, not for those of the rebuild.
$(1)-base: $(STAMPS)/$(2).key
	$$(call base_digest_check,$(3)/6_final.def,$(4),$(subst /results/,/logs/,$(3)))
$(1)-src: $(1)-base

# the patched copy, synthesized for the proof's hints and for sign-off's equiv
$(STAMPS)/$(1)_synth.key: $(1)-src
$$(eval $$(call stage,$(1)_synth,,$(call eco_rtl,$(1)) $(VRU_ROOT)/tools/synth.tcl $(VRU_ROOT)/flow/dont_use.txt $(SDC),\
  $(call eco_synth,$(1))/1_2_yosys.v,TRACKER_DEPTH=$(TRACKER_DEPTH),$$(call eco_synth_run,$(1))))
$(1)-synth: $(1)_synth

$(STAMPS)/$(1)_layout.key: $(STAMPS)/$(2).key $(1)-base
$$(eval $$(call stage,$(1)_layout,,$(METAL_LAYOUT_FILES) $(5) $(3)/6_final.def,$(call eco_results,$(1))/5_route.odb,,\
  $$(call metal_layout_run,$(1),$(3),$(5))))
$(1)-layout: $(1)_layout

$$(eval $$(call stage,$(1)_finish,$(1)_layout,$(FLOW)/final_report_pre.tcl $(COMMON),\
  $(call eco_results,$(1))/6_final.odb $(call eco_results,$(1))/6_final.def,,$(ORFS) FLOW_VARIANT=$(1) do-finish))
$(1)-finish: $(1)_finish

$$(eval $$(call stage,$(1)_gds,$(1)_finish,$(FLOW)/gds_dates.py $(COMMON),$(call eco_results,$(1))/6_final.gds,,\
  $(ORFS) FLOW_VARIANT=$(1) do-gds && python3 $(FLOW)/gds_dates.py $(call eco_results,$(1))/6_final.gds))
$(1)-gds: $(1)_gds

$(1): $(1)-gds

$$(eval $$(call eco_equiv,$(1)))
equiv-$(1): $(1)_synth
endef
